source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
if {$::env(ROUTER_SETTINGS) ne ""} { source $::env(ROUTER_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS)

set_routing_layers -signal M2-M6 -clock M4-M6

# The changed nets stay below METAL_ECO_ABOVE, so that it and every layer above keep release 1.2's wiring.
# The router still needs the whole range to reach the pins of the nets that it leaves alone.
set blocked 0
foreach layer {M2 M3 M4 M5 M6} {
  if {$layer eq $::env(METAL_ECO_ABOVE)} { set blocked 1 }
  if {$blocked} { set_global_routing_layer_adjustment $layer 1.0 }
}

# START
# Release 1.2's routed top, fill included. No cell is added, removed, moved or resized.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
proc staging_paths {label} {
  set pins [get_pins -quiet {u_reg_file.gen_seg_word*/D u_reg_file.gain_wdata_*/D u_reg_file.gain_index*/D
    u_reg_file.gen_seg_word*.u_seg_gate.u_icg/ENA u_reg_file.u_gain_*_gate.u_icg/ENA}]
  if {![llength $pins]} { error "eco_metal: no staging register pins found" }
  foreach scene {SS FF} {
    set setup [lindex [find_timing_paths -path_delay max -scene $scene -to $pins -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -scene $scene -to $pins -group_path_count 1] 0]
    puts [format "eco_metal: %s, %s staging registers: worst setup slack %.1f ps to %s, worst hold slack %.1f ps to %s" \
      $label $scene [expr {[$setup slack] * 1e12}] [get_full_name [$setup endpoint]] \
      [expr {[$hold slack] * 1e12}] [get_full_name [$hold endpoint]]]
  }
}
foreach scene {SS FF} {
  puts [format "eco_metal: before, %s worst setup slack %.1f ps, worst hold slack %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
staging_paths before

global_route -start_incremental

# EDITS
source flow/common/metal_edits.tcl
metal::apply
foreach edit $metal::edits {
  puts "eco_metal: [join $edit { }]"
}
puts "eco_metal: [llength $metal::edits] pins rewired, [dict size $metal::ties] tie cells used ([join [dict keys $metal::ties] { }])"

# ROUTING OF THE TOUCHED NETS
foreach name [dict keys $metal::touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_metal: [dict size $metal::touched] nets to route: [join [lsort [dict keys $metal::touched]] { }]"
global_route -end_incremental
detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1
puts "eco_metal: [detailed_route_num_drvs] router violations"

# No cell may have changed.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
    puts "eco_metal: changed $name"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} { error "eco_metal: cells were added, moved or resized" }

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -group_path_count 10 -scene SS -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_metal_setup.rpt
report_checks -path_delay min -group_path_count 10 -scene FF -digits 1 > $reports/eco_metal_hold.rpt
report_checks -path_delay max -scene SS -to [get_pins u_reg_file.gen_seg_word*/D] -digits 1 > $reports/eco_metal_staging_setup.rpt
report_checks -path_delay min -scene FF -to [get_pins u_reg_file.gen_seg_word*/D] -digits 1 > $reports/eco_metal_staging_hold.rpt
foreach scene {SS FF} {
  puts [format "eco_metal: after, %s worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
staging_paths after

source flow/top/clock_figures.tcl
set report [open $reports/eco_metal_clock.rpt w]
clock_figures $report "eco_metal"
close $report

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
