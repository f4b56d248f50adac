source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

# ANTENNAS
# The platform's technology LEF has no antenna rules and the kit no diode cell, so there is nothing to
# repair. The check stays to show that.
set antenna_violations [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: antenna violations $antenna_violations (no antenna rules in the technology LEF)"

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# FILL
# Every gap in the rows gets a filler, which the kit's rules need.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(OUT_NETLIST)

# ROUTER CHECK
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} { error "route: $reports/route_drc.rpt holds no violation that can be read" }
}
puts "route: router violations $markers"

# EXTRACTION
# The platform's rules give one set of parasitics, read at both corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(OUT_SPEF)

# REPORTS
report_checks -path_delay max -group_path_count 20 -scenes SS -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -scenes FF -fields {slew cap input_pins fanout} -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
set clock_report_corners $::env(CORNERS)
set clock_report_file $reports/route_clock.rpt
source flow/common/clock_report.tcl
set timing_label "route: extracted"
source flow/common/timing_summary.tcl

# CELLS AND AREA
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "route: cells %d, cell area %.1f um2, utilization %.1f%%" $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]

# SCAN CHAINS
source flow/tile/scan_chains.tcl
set scan_chain_file $::env(SCAN_CHAIN_FILE)
source flow/common/scan_trace.tcl
