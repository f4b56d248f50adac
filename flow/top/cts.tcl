source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
if {$::env(ROUTER_SETTINGS) ne ""} { source $::env(ROUTER_SETTINGS) }
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Inserts a clock buffer of the given master whose input is on in_net and returns its output net, which
# is named after it. A net and an instance may not share a name in the netlist.
proc add_buffer {name master x y in_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $in_net
  set out [odb::dbNet_create $::block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $out
}

# THE FLOORPLAN'S PLACES
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE)} {
    regexp {u_tile_(\d+)$} [$inst getName] -> index
    dict set tiles $index $inst
  } elseif {$master in $::env(SRAMS)} {
    lappend srams $inst
  }
}
set channel_bottom [[[dict get $tiles 0] getBBox] yMax]
set channel_top [[[dict get $tiles 11] getBBox] yMin]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
set column_east [[[dict get $tiles 0] getBBox] xMin]
set sram_east 0
foreach inst $srams {
  set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
}

# A cell row at or just below a height, so that new cells start near a legal place.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
proc on_row {y} {
  expr {($y / $::row_height) * $::row_height}
}

# MACRO CLOCK PINS OFF THE NET
# The tiles get the channel trunk below and the SRAMs join the register tree afterwards, so the tree
# builder sees only the column's registers, latches and clock gates.
set core_clock [[$block findBTerm core_clk] getNet]
set tile_pins {}
set sram_pins {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(TILE)} {
    lappend tile_pins $iterm
  } elseif {$inst in $srams} {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $tile_pins $sram_pins] {
  $iterm disconnect
}
puts "cts: [llength $tile_pins] tile and [llength $sram_pins] SRAM clock pins taken off core_clk"

# COLUMN AND REG_CLK TREES
# Clock wires are estimated as M5, which carries most of the tree, rather than the platform's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf BUFx16f_ASAP7_75t_L -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
set clock_cells {}

# ROOT
# The root buffer stands just east of the SRAM stack at the height of the pin, which is that of the
# channel. It drives the column branch, which starts with a buffer of its own, and the channel trunk.
set root_x [expr {$sram_east + [dbu 3.0]}]
set root_y [on_row $channel_middle]
set column_roots [$core_clock getITerms]
set root_net [add_buffer clock_root BUFx16f_ASAP7_75t_L $root_x $root_y $core_clock]
set column_net [odb::dbNet_create $block clock_column_net]
$column_net setSigType CLOCK
foreach iterm $column_roots {
  $iterm disconnect
  $iterm connect $column_net
}
set column_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clock_column]
[$column_buffer findITerm A] connect $root_net
[$column_buffer findITerm Y] connect $column_net
$column_buffer setLocation [expr {$root_x - [dbu 2.0]}] [expr {$root_y - 2 * $row_height}]
$column_buffer setPlacementStatus PLACED
lappend clock_cells $column_buffer

# CHANNEL TRUNK
# A facing pair of tiles shares one tap in the middle of the channel, below their clock pins. The taps
# hang on a balanced tree: a centre buffer between the third and fourth pairs feeds one buffer for each
# half of the row, at the second and fifth pairs, and each of those feeds the three taps of its half. So
# every tap is reached over the same lengths of wire, but for the middle tap of each half, which is a
# pair's width nearer its half's buffer. The wire from the root to the centre gets repeaters.
set pair_x {}
for {set pair 0} {$pair < 6} {incr pair} {
  set lower [lindex [pin_centre [[dict get $tiles $pair] findITerm core_clk]] 0]
  set upper [lindex [pin_centre [[dict get $tiles [expr {11 - $pair}]] findITerm core_clk]] 0]
  lappend pair_x [expr {($lower + $upper) / 2}]
}
set centre_x [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2}]
set repeater_span [dbu $::env(CTS_TRUNK_SPAN)]
set repeaters [expr {int(ceil(double($centre_x - $root_x) / $repeater_span)) - 1}]
set net $root_net
for {set step 1} {$step <= $repeaters} {incr step} {
  set x [expr {$root_x + $step * ($centre_x - $root_x) / ($repeaters + 1)}]
  set net [add_buffer clock_trunk_$step BUFx12f_ASAP7_75t_L $x $root_y $net]
}
set centre_net [add_buffer clock_centre BUFx16f_ASAP7_75t_L $centre_x $root_y $net]
set tap_nets {}
foreach half {west east} middle {1 4} {
  set half_net [add_buffer clock_$half BUFx16f_ASAP7_75t_L [lindex $pair_x $middle] $root_y $centre_net]
  foreach pair [list [expr {$middle - 1}] $middle [expr {$middle + 1}]] {
    dict set tap_nets $pair [add_buffer clock_tap_$pair $::env(CTS_TAP_BUFFER) [lindex $pair_x $pair] \
      [expr {$root_y + ($pair == $middle ? 2 : 0) * $row_height}] $half_net]
  }
}
foreach iterm $tile_pins {
  regexp {u_tile_(\d+)$} [[$iterm getInst] getName] -> index
  $iterm connect [dict get $tap_nets [expr {min($index, 11 - $index)}]]
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/top/clock_figures.tcl

# TAP SIZES
# The middle tap of each half is nearer its half's buffer, and the taps' loads may differ, so a tap that
# is early at SS gets the weaker buffer that brings its pins nearest the latest tap.
proc tap_latency {pair} {
  set pins [list [get_pins u_tile_$pair/core_clk] [get_pins u_tile_[expr {11 - $pair}]/core_clk]]
  mean [lmap pin $pins { latency $pin SS }]
}
set tap_latencies [lmap pair {0 1 2 3 4 5} { tap_latency $pair }]
set latest [tcl::mathfunc::max {*}$tap_latencies]
foreach pair {0 1 2 3 4 5} early $tap_latencies {
  if {$latest - $early <= $::env(CTS_TAP_TOLERANCE)} continue
  set tap [$block findInst clock_tap_$pair]
  set best [list [expr {$latest - $early}] [[$tap getMaster] getName]]
  foreach master $::env(CTS_TAP_WEAKER) {
    $tap swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set miss [expr {abs($latest - [tap_latency $pair])}]
    if {$miss < [lindex $best 0]} { set best [list $miss $master] }
  }
  $tap swapMaster [$db findMaster [lindex $best 1]]
  estimate_parasitics -placement
  puts [format "cts: tap %d was %.1f ps early, now %s within %.1f ps" $pair [expr {$latest - $early}] {*}[lreverse $best]]
}

# BALANCE
# The tiles' registers see the tap's latency plus the tile's own insertion delay from its Liberty view.
# The column's registers are brought to the same arrival at SS by a chain of buffers at the head of the
# branch that is early, placed along the channel's west end. Only that branch's head moves, so each step
# is measured there.
lassign [arrivals SS] tile_latency tile_registers column_latency
set gap [expr {$tile_registers - $column_latency}]
puts [format "cts: before balance at SS, tile pins %.1f ps, tile registers %.1f ps, column registers %.1f ps" \
  $tile_latency $tile_registers $column_latency]

if {$gap > 0} {
  set late_pin [$column_buffer findITerm A]
} else {
  set late_pin [[lindex $clock_cells 2] findITerm A]
}
# Measured at the output of the cell that the chain feeds, since the chain also slows that cell's input.
set late_name [get_pins [[$late_pin getInst] getName]/Y]
set start [latency $late_name SS]
# The chain goes along the channel's west end, clear of the trunk's row.
set delay_x [expr {$column_east + [dbu 1.0]}]
set delay_y [expr {$root_y - 6 * $row_height}]
set delay_cells 0
set remaining [expr {abs($gap)}]
set per_cell $remaining
while {$remaining > $per_cell / 2 && $delay_cells < 60} {
  set net [$late_pin getNet]
  $late_pin disconnect
  set out [add_buffer clock_delay_$delay_cells $::env(CTS_DELAY_BUFFER) $delay_x $delay_y $net]
  $late_pin connect $out
  set delay_x [expr {$delay_x + [dbu 1.0]}]
  incr delay_cells
  estimate_parasitics -placement
  set added [expr {[latency $late_name SS] - $start}]
  set per_cell [expr {$added / $delay_cells}]
  set remaining [expr {abs($gap) - $added}]
}
puts [format "cts: %d delay buffers ahead of %s" $delay_cells [[$late_pin getInst] getName]]

# SRAM CLOCKS
# Each SRAM clock pin gets a buffer of its own beside it, a copy of the leaf buffer of the register tree
# that stands nearest, fed from the same net. So the SRAMs are clocked with the registers that they talk
# to, not on a macro branch of their own, and their 25 fF pins slow no register's leaf. Leaves behind a
# clock gate are passed over, since an SRAM needs a free-running clock.
proc ungated {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq "clock_column_net"} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  }
  return 0
}
set leaf_drivers {}
foreach pin $column_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && ![dict exists $leaf_drivers [$inst getName]]} {
    dict set leaf_drivers [$inst getName] [ungated $inst]
  }
}
set sram_buffer 0
foreach iterm $sram_pins {
  lassign [pin_centre $iterm] x y
  set best ""
  dict for {name free} $leaf_drivers {
    if {!$free} continue
    set box [[$block findInst $name] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf [$block findInst $name]
    }
  }
  set feed [[$leaf findITerm A] getNet]
  set out [add_buffer clock_sram_$sram_buffer [[$leaf getMaster] getName] [expr {$x + [dbu 2.0]}] [on_row $y] $feed]
  $iterm connect $out
  incr sram_buffer
  puts [format "cts: %s/%s on its own copy of %s, which stands %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf getName] [um $best]]
}

detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# CLOCK FIGURES
set report [open $::env(REPORTS)/cts_clock.rpt w]
clock_figures $report "after the tree"

# TIMING REPAIR
# With the tree built, the constraints are read again, so that the port budgets count from the mean
# arrival of the registers. Setup and hold are repaired with both corners loaded.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
clock_figures $report "after repair"
close $report

# REPORTS
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 10 -scene SS -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -scene FF -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
foreach scene {SS FF} {
  puts [format "cts: %s worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
