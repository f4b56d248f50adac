source flow/common/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS)

# FILL
# Every free site of the rows gets a filler, so that the wells and rails run on.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -group_path_count 20 -scene SS -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -scene FF -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach scene {SS FF} {
  puts [format "final: %s worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
source flow/top/clock_figures.tcl
set report [open $reports/final_clock.rpt w]
clock_figures $report "final"
close $report

# AREA
set cells 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "final: %d cells, %.1f um2 of cells, taps and fill left out" $cells [expr {$cell_area / $dbu / $dbu}]]

# SCAN CHAINS
set scan_chains {}
for {set chain 0} {$chain < 5} {incr chain} {
  lappend scan_chains [list scan_in\[$chain\] scan_out\[$chain\]]
}
set tile_chain_file $::env(TILE_SCAN_CHAINS)
set scan_chain_file $::env(OUT_CHAINS)
source flow/top/scan_trace.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT_NETLIST)
