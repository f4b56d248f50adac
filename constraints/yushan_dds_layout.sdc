set core_period 666.667
set reg_period 5000
source constraints/yushan_dds_clocks.sdc

# MODE
# The layout is timed in both modes at once. scan_en and test_mode stay free, so that repair builds the
# scan enable's buffer tree and pads the shift paths for hold.

source constraints/yushan_dds_ports.sdc

# SCAN PATHS THROUGH THE TILES
# A tile's scan output comes from its lock-up latch, which opens at the falling edge, so the paths from
# one tile's scan_out to the next tile's scan_in or to the top's first flop have half a period. They
# carry data only in scan shift, which the shift mode times at 100 MHz, so their setup is not timed
# here. Their hold stays.
set_false_path -setup -through [get_pins {u_tile_*/scan_in[*] u_tile_*/scan_out[*]}]
