set period 625
source constraints/yushan_tile_clocks.sdc

# MODE
# Functional mode holds the scan enable and test mode low, as the interface requires.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is held low.
set_case_analysis 0 [get_ports test_mode]

source constraints/yushan_tile_ports.sdc
