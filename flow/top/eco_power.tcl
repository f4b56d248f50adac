source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS)

# START
# Release 1.3's routed top, fill included. No cell is added, removed or moved, and no wire changes.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
# PARASITICS
# Release 1.3's wiring stays as it is, so one extraction of its DEF, made as sign-off makes it, holds for the
# whole stage. The router's own extraction read the sequencer's wide nets at about half their capacitance.
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(SPEF) }
foreach scene {SS FF} {
  puts [format "eco_power: before, %s worst setup slack %.1f ps, worst hold slack %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# RECOVERY
# The top's ports keep their timing too: every cell between a port other than the clocks and its first or
# last register, those registers included. So do the cells one level from the SRAMs' and tiles' pins, since
# the SRAMs' typical-only views and the tiles' models give those paths no slow and fast corner of their own
# to trust beyond the floor.
set recovery_keep $::env(RECOVERY_KEEP)
set recovery_keep_names {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend macro_pins [get_pins -quiet [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {![string match *_clk [get_full_name $port]]} { lappend data_inputs $port }
}
foreach cell [concat [get_fanout -from $macro_pins -only_cells -levels 1] [get_fanin -to $macro_pins -only_cells -levels 1] \
  [get_fanout -from $data_inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
  lappend recovery_keep_names [get_full_name $cell]
}
set recovery_keep_names [lsort -unique $recovery_keep_names]
puts "eco_power: [llength $recovery_keep_names] cells on the paths of the ports and next to the SRAMs' and tiles' pins kept"
set recovery_setup_floor $::env(RECOVERY_SETUP_FLOOR)
source flow/common/power_recovery.tcl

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
report_checks -path_delay max -group_path_count 10 -scene SS -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_power_setup.rpt
report_checks -path_delay min -group_path_count 10 -scene FF -digits 1 > $reports/eco_power_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_power_electrical.rpt
foreach scene {SS FF} {
  puts [format "eco_power: after, %s worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

source flow/top/clock_figures.tcl
set report [open $reports/eco_power_clock.rpt w]
clock_figures $report "eco_power"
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
