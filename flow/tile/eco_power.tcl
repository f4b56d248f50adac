source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# PARASITICS
# Release 1.3's wiring stays as it is, so the parasitics extracted for its views hold for the whole stage.
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(SPEF) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set timing_label "eco_power: before"
source flow/common/timing_summary.tcl

# START
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# KEPT CELLS
# The tile's boundary keeps its timing, so that the views, the top and the flat timing across the tiles
# see the same arcs as in release 1.3: every cell between a port other than the clock and its first or
# last register, those registers included.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "core_clk"} { lappend data_inputs $port }
}
set boundary {}
foreach cell [concat [get_fanout -from $data_inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
  lappend boundary [get_full_name $cell]
}
set boundary [lsort -unique $boundary]
puts "eco_power: [llength $boundary] cells on the paths of the ports kept"
set recovery_keep $::env(RECOVERY_KEEP)
set recovery_keep_names $boundary
set recovery_setup_floor $::env(RECOVERY_SETUP_FLOOR)
source flow/common/power_recovery.tcl

# No cell may have moved.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    puts "eco_power: moved or added $name"
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_cells]} { error "eco_power: cells were added, removed or moved" }

# REPORTS
set timing_label "eco_power: after"
source flow/common/timing_summary.tcl
report_checks -path_delay max -group_path_count 20 -scenes SS -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_power_setup.rpt
report_checks -path_delay min -group_path_count 20 -scenes FF -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_power_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_power_electrical.rpt
set clock_report_corners $::env(CORNERS)
set clock_report_file $reports/eco_power_clock.rpt
source flow/common/clock_report.tcl

# VT SHARE
array set vt_cells {SL 0 L 0 R 0}
set logic 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { incr vt_cells($vt); incr logic }
}
puts [format "eco_power: SLVT %d, LVT %d, RVT %d of %d cells, SLVT %.1f%%" $vt_cells(SL) $vt_cells(L) $vt_cells(R) $logic \
  [expr {100.0 * $vt_cells(SL) / $logic}]]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(OUT_NETLIST)

# SCAN CHAINS
source flow/tile/scan_chains.tcl
set scan_chain_file $::env(SCAN_CHAIN_FILE)
source flow/common/scan_trace.tcl
