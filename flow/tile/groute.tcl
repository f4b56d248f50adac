source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5
set reports $::env(REPORTS)
file mkdir $reports

# ROUTING LAYERS
# Signals on M2 to M6, the clock trunks on M4 to M6. The capacities are the router's own.
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt

# PORT BUDGETS AFTER THE TREE
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -scenes SS -format end > $reports/groute_setup_before.rpt
set timing_label "groute: before repair"
source flow/common/timing_summary.tcl

# TIMING REPAIR
# The routes of the cells that repair and legalization touch are redone at the end of the session.
set hold_margin 10.0
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing

# REPORTS
report_checks -path_delay max -group_path_count 20 -scenes SS -fields {slew cap input_pins fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -scenes FF -fields {slew cap input_pins fanout} -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
set timing_label "groute: after repair"
source flow/common/timing_summary.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
