set core_period 625
set reg_period 5000
source constraints/yushan_dds_clocks.sdc

# MODE
# Functional mode holds the scan enable low, as the interface requires.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is held low.
set_case_analysis 0 [get_ports test_mode]

source constraints/yushan_dds_g16_ports.sdc

# SCAN PATHS THROUGH THE TILES
# A tile's scan_in reaches only the SI pin of its chain's first flop, which loads it only while scan_en is
# 1. The tile's Liberty view keeps that arc, since a view cannot follow the case analysis above, so the
# paths through the tiles' scan inputs are false in this mode. The tile's equivalence check, run with
# scan_en held at 0, proves that no register of the tile takes scan_in then; shift mode times these paths.
set_false_path -through [get_pins {u_tile_*/scan_in[*]}]

# RESET BYPASS
# In scan test the synchronizers pass the reset pins straight to their outputs. Synthesis merged each
# bypass with the synchronizer's output into gates in which the pin keeps a path that test_mode = 0
# does not block, although the gates' function no longer depends on it. The release then reaches
# registers and outputs only through the synchronizers' clear and set pins, so its paths to the data,
# scan and enable pins of registers and clock gates and to the outputs are false here. The netlist is
# proved equal to the RTL, in which the synchronized reset is the second stage alone when test_mode is 0.
set bypass_ends [concat [all_outputs] [get_pins -of_objects [all_registers -cells] -filter "name == D || name == SI || name == SE || name == ENA"]]
set_false_path -rise_from [get_ports {core_rst_n reg_rst_n}] -to $bypass_ends
