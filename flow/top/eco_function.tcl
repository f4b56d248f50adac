source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
if {$::env(ROUTER_SETTINGS) ne ""} { source $::env(ROUTER_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
set dbu [$block getDbUnitsPerMicron]

# START
# Every cell of release 1.1 keeps its place. Fill comes out so that new cells find free sites, and the
# final stage puts it back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach scene {SS FF} {
  puts [format "eco_function: before, %s worst setup slack %.1f ps, worst hold slack %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
remove_fillers
source flow/common/freeze.tcl
puts "eco_function: [freeze::lock $block] placed cells of release 1.1 locked"

global_route -start_incremental

# EDITS
# The edits come from the patch of the resynthesized netlist: new cells and nets, moved pins and the
# gates that drive nothing afterwards.
source flow/common/eco_edits.tcl
source $::env(ECO_EDITS)
puts "eco_function: [llength $eco::added] cells added, [llength $eco::removed] removed"

puts "eco_function: [eco::sweep_nets] nets left without pins removed"

# SCAN
# A new scan flip-flop joins the chain in front of the nearest chained flip-flop on its clock net, and
# takes that flip-flop's scan enable.
proc eco::chain_in {inst} {
  set block [ord::get_db_block]
  set clock [[$inst findITerm CLK] getNet]
  set best ""
  set best_distance 0
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]] || ![$other isPlaced]} continue
    if {[[$other findITerm SI] getNet] eq "NULL"} continue
    lassign [$other getLocation] x y
    set distance [expr {abs($x - [lindex $::eco::anchor 0]) + abs($y - [lindex $::eco::anchor 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco_function: no chained flip-flop on the clock net of [$inst getName]" }
  set output [[$inst findITerm QN] getNet]
  eco::touch [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect [[$best findITerm SI] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $output
  eco::touch $output
  eco::touch [[$best findITerm SE] getNet]
  puts "eco_function: [$inst getName] joins the scan chain in front of [$best getName]"
  return $best
}

# The first placed cell behind a pin, through new cells.
proc eco::placed_source {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 6} { return {} }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return {} }
  set inst [$driver getInst]
  if {[$inst isPlaced]} { return [$inst getLocation] }
  foreach input [$inst getITerms] {
    if {[$input isOutputSignal] || [$input getSigType] in {POWER GROUND}} continue
    set found [eco::placed_source $input [expr {$depth + 1}]]
    if {[llength $found]} { return $found }
  }
  return {}
}

foreach name $eco::added {
  set inst [$block findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  # The chain is cut near the flip-flop's data source.
  set ::eco::anchor [eco::placed_source [$inst findITerm D] 0]
  if {![llength $::eco::anchor]} { error "eco_function: no placed source behind $name" }
  eco::chain_in $inst
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the centre of the cells that it connects, in a few passes so that a chain of
# new cells settles between its ends, and the detailed placer then finds free sites for the new cells
# alone. A cell that the edits place beside another starts at that cell's site instead.
proc centre_of_neighbours {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  if {![llength $xs]} { return {} }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach name $eco::added {
    set inst [$block findInst $name]
    if {[dict exists $eco::beside $name]} {
      set centre [[$block findInst [dict get $eco::beside $name]] getLocation]
    } else {
      set centre [centre_of_neighbours $inst]
    }
    if {![llength $centre] && [dict exists $eco::near $name]} {
      set centre [[$block findInst [dict get $eco::near $name]] getLocation]
    }
    if {![llength $centre]} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach name $eco::added {
  if {![[$block findInst $name] isPlaced]} { error "eco_function: no place found for $name" }
}

global_connect
detailed_placement
check_placement

# SPARE CELLS
# The spares take free sites once the new cells have theirs, and the new cells keep them. A later ECO on a
# layout that has its spares sets ECO_SPARES to 0.
set ::spare_nets {}
if {![info exists ::env(ECO_SPARES)] || $::env(ECO_SPARES)} {
  foreach name $eco::added { [$block findInst $name] setPlacementStatus LOCKED }
  source flow/common/spares.tcl
  global_connect
  detailed_placement
  check_placement
  foreach name $eco::added { [$block findInst $name] setPlacementStatus PLACED }
}

# No cell of release 1.1 may have moved.
set moved [freeze::release $block eco_function]
puts "eco_function: $moved cells of release 1.1 moved or changed"
if {$moved} { error "eco_function: cells of release 1.1 moved" }

# ROUTING OF THE TOUCHED NETS
foreach name [concat [dict keys $eco::touched] $::spare_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_function: [dict size $eco::touched] nets of the change and [llength $::spare_nets] tie nets of the spares to route"
global_route -end_incremental
detailed_route -output_drc $reports/eco_function_drc.rpt -verbose 1
puts "eco_function: [detailed_route_num_drvs] router violations"

# REPORTS
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -group_path_count 10 -scene SS -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_function_setup.rpt
report_checks -path_delay min -group_path_count 10 -scene FF -digits 1 > $reports/eco_function_hold.rpt
foreach scene {SS FF} {
  puts [format "eco_function: after, %s worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
