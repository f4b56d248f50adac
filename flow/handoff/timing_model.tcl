source flow/common/open.tcl

# PARASITICS AND CONSTRAINTS
# The tree is built, so the port budgets count from the registers' mean clock arrival, which the
# constraints measure on the extracted wires.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The layout constraints leave test_mode free. Each session holds it at one value, so that the paths
# through the reset synchronizers' bypass are those of one mode.
set_case_analysis $::env(VIEW_TEST_MODE) [get_ports test_mode]
read_spef $::env(SPEF)

# TIMING MODEL
# One corner a session, or the model takes the slow clock-to-output at every corner. As with the tile's views,
# the writer leaves the derates out of the clock-to-output arcs, which the chip derates once, and keeps them
# in the setup and hold arcs.
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT_LIB)
