set period 625
source constraints/yushan_tile_clocks.sdc

# MODE
# The layout is timed in both modes at once. scan_en and test_mode stay free, so that repair builds the
# scan enable's buffer tree and pads the shift paths for hold, and the views keep the scan arcs.

source constraints/yushan_tile_ports.sdc
