set period 10000
source constraints/yushan_tile_clocks.sdc

# MODE
# Shift mode holds the scan enable high, so every scan flop loads its SI.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode is held high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]

source constraints/yushan_tile_ports.sdc
