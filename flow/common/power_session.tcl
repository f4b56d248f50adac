source flow/common/open.tcl
set ::clock_tree_built 1
if {$::env(SPEF) ne ""} {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(SPEF) }
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/common/power_facts.tcl
