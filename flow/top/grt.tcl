source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
if {$::env(ROUTER_SETTINGS) ne ""} { source $::env(ROUTER_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# LAYERS
# Signals use M2 to M6 and clocks M4 to M6. M1 is left to the cells' pins. M7 carries only the grid,
# because every free M7 track lies beside one that the chip reserves, and the chip's switching wires
# there cost the column's clock and data nets up to 54 ps of setup (runs/top-m7-coupling.rst).
set_routing_layers -signal M2-M6 -clock M4-M6
foreach {layers adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# EAST STRIP
# The row turn from u_tile_5 to u_tile_6 runs up the strip east of the tiles on M5. Routing obstructions on
# every other signal layer but M4, which the tiles' chain pins are on, leave the router nothing else there.
set die [$block getDieArea]
set array_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE)} {
    set array_east [expr {max($array_east, [[$inst getBBox] xMax])}]
  }
}
foreach layer {M2 M3 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $array_east [$die yMin] [$die xMax] [$die yMax]
}

# The turn's nets leave u_tile_5's chain outputs and reach u_tile_6's chain inputs, with any repeaters
# that repair put at the channel's east end between them.
proc turn_nets {} {
  set nets {}
  foreach {name pattern} {u_tile_5 chain_*_out* u_tile_6 chain_*_in*} {
    foreach iterm [[$::block findInst $name] getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} { lappend nets [$iterm getNet] }
    }
  }
  lsort -unique $nets
}

# GLOBAL ROUTE AND REPAIR
# Repair on the global routes' parasitics, then legal places and a new route for what moved.
global_route -congestion_report_file $::env(REPORTS)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
detailed_placement
check_placement
global_route -congestion_report_file $::env(REPORTS)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# ROW TURN LAYERS
# Share of the turn's guide length inside the strip that is on M5.
set on_m5 0
set total 0
foreach net [turn_nets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $array_east} continue
    set length [expr {max([$box dx], [$box dy])}]
    incr total $length
    if {[[$guide getLayer] getName] eq "M5"} { incr on_m5 $length }
  }
}
puts [format "grt: %d row-turn nets, %.1f%% of their guide length in the east strip on M5" [llength [turn_nets]] \
  [expr {100.0 * $on_m5 / max($total, 1)}]]

# REPORTS
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -scene SS -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -scene FF -digits 1 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
source flow/top/clock_figures.tcl
set report [open $reports/grt_clock.rpt w]
clock_figures $report "global route"
close $report
foreach scene {SS FF} {
  puts [format "grt: %s worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_guides $::env(OUT_GUIDES)
