source flow/common/open.tcl

# PARASITICS
# The final layout takes its extracted parasitics, an earlier stage the placement estimate. Behind a built
# tree the constraints count the port budgets from the registers' mean clock arrival.
set spef $::env(SPEF)
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {$::env(SOURCE) ne "place"}]
read_sdc $::env(VIEW_SDC)
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
# One corner a session, or the model takes the slow clock-to-output at every corner. The clock is propagated
# from the core_clk pin, so every arc holds the tile's own tree. The writer leaves the derates out of the
# delay arcs (clock to output), which the top derates once as it derates its cells. The setup and hold arcs
# keep the tile's 5% derate on both the data and the clock path inside, since the top applies no derate to
# a check arc.
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT_LIB)
