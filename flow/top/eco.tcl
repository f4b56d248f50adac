source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
if {$::env(ROUTER_SETTINGS) ne ""} { source $::env(ROUTER_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]
set reports $::env(REPORTS)
set margin $::env(ECO_HOLD_MARGIN)
set delay_cell $::env(ECO_DELAY_CELL)
set unit $::env(ECO_DELAY_UNIT)

# HOLD ON EXTRACTED WIRES
# The routed clock tree comes out some 40 ps earlier at FF than the global routes foretold, and the port
# budgets count from the mean arrival of the registers, so a few ends that met hold before routing miss it
# on extracted wires: the scan inputs' first flops and the segment queue's data pins. Each such end gets a
# chain of delay buffers in front of it, as long as its setup slack allows, and the touched nets are routed
# again. Rounds repeat until every end meets the margin at both corners.

# {name {slack pin}}: the worst hold slack of each end under the margin, over both corners.
proc hold_misses {margin} {
  set worst {}
  foreach scene {SS FF} {
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$path endpoint]
      set name [get_full_name $pin]
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack $pin]
      }
    }
  }
  return $worst
}

proc setup_slack {pin} {
  if {[catch {find_timing_paths -path_delay max -to $pin -group_path_count 1} paths] || ![llength $paths]} {
    return 1e6
  }
  expr {[[lindex $paths 0] slack] * 1e12}
}

set added 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set misses [hold_misses $margin]
  puts "eco: round $round, [dict size $misses] ends under $margin ps of hold slack"
  set list [open $reports/eco_round_$round.txt w]
  dict for {name miss} $misses { puts $list [format "%8.1f %s" [lindex $miss 0] $name] }
  close $list
  if {![dict size $misses]} break

  global_route -start_incremental
  set touched {}
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  dict for {name miss} $misses {
    lassign $miss slack pin
    set cells [expr {int(ceil(($margin - $slack) / $unit))}]
    set room [expr {int(floor(([setup_slack $pin] - $::env(ECO_SETUP_MARGIN)) / (2 * $unit)))}]
    if {$room < $cells} {
      puts [format "eco: %s misses hold by %.1f ps but has setup room for %d buffers only" $name [expr {$margin - $slack}] $room]
      set cells [expr {max($room, 0)}]
    }
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL"} {
      # An output port: the chain goes after the driver of the port's net, beside that driver.
      set net [[$block findBTerm $name] getNet]
      set box [[[$net getFirstOutput] getInst] getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
      for {set cell 0} {$cell < $cells} {incr cell} {
        lappend touched $net
        insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] -location [list $x $y] \
          -buffer_name eco_hold_$added -net_name eco_hold_net_$added
        set net [[$block findBTerm $name] getNet]
        lappend touched $net
        incr added
      }
      continue
    }
    set box [$load getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      lappend touched [$load getNet]
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added]
      lappend touched [$load getNet]
      incr added
    }
  }
  set new_buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set new_buffers [$inst getName] 1 }
  }
  if {[info exists ::env(ECO_LOCK_PLACED)] && $::env(ECO_LOCK_PLACED)} {
    # After a change on a frozen layout only the new delay buffers may move.
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_buffers [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
  } else {
    detailed_placement
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  puts "eco: round $round, $added delay buffers so far, [detailed_route_num_drvs] router violations"
}
check_placement

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -group_path_count 10 -scene SS -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -scene FF -digits 1 > $reports/eco_hold.rpt
report_checks -path_delay min -group_path_count 10 -scene SS -digits 1 > $reports/eco_hold_ss.rpt
foreach scene {SS FF} {
  puts [format "eco: %s worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
