set core_period 625
set reg_period 5000
source constraints/yushan_dds_clocks.sdc

# MODE
# The layout is timed in both modes at once. scan_en and test_mode stay free, so that repair builds the
# scan enable's buffer tree and pads the shift paths for hold.

source constraints/yushan_dds_g16_ports.sdc

# SCAN PATHS THROUGH THE TILES
# A tile's scan output comes from its lock-up latch, which opens at the falling edge, so the paths from
# one tile's scan_out to the next tile's scan_in or to the top's first flop have half a period. They
# carry data only in scan shift, which the shift mode times at 100 MHz, so their setup is not timed
# here. Their hold stays.
set_false_path -setup -through [get_pins {u_tile_*/scan_in[*] u_tile_*/scan_out[*]}]

# The reset pins' release reaches registers and outputs through the scan bypass of the synchronizers
# only while test_mode is 1, which the shift mode times at 100 MHz. The hold of those paths stays.
set bypass_ends [concat [all_outputs] [get_pins -of_objects [all_registers -cells] -filter "name == D || name == SI || name == SE || name == ENA"]]
set_false_path -setup -rise_from [get_ports {core_rst_n reg_rst_n}] -to $bypass_ends
