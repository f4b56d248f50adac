source flow/common/open.tcl
set_dont_use $::env(DONT_USE)

# ROUTING LAYERS
# The tile is routed on M1 to M6, and the top owns M7. Clocks keep to the wider pitches of M4 and up.
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
# The target density leaves about ten points over the utilization for port buffers, repair and the
# clock tree.
global_placement -timing_driven -density 0.80

# SCAN CHAINS
source flow/tile/scan_chains.tcl
source flow/common/scan_stitch.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every port gets a buffer. The slow RVT buffer adds delay where the chain paths need it for hold.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

set scan_chain_file $::env(SCAN_CHAIN_FILE)
source flow/common/scan_trace.tcl

# TIMING AT SS, IDEAL CLOCKS
estimate_parasitics -placement
set reports $::env(REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "place: cells %d, taps %d, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $taps $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
puts [format "place: SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "place: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
