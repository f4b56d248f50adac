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
# One corner a session, or the model takes the slow clock-to-output at every corner.
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUT_LIB)
