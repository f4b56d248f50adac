source flow/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc term {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "scan: [$inst getName] has no pin $pin" }
  return $iterm
}

# Moves an instance pin onto another net.
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Orders flops as a serpentine over bands of about two microns in y, upward or downward.
proc serpentine {flops upward} {
  set band [expr {2 * $::dbu}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    if {!$upward} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Splits a list ordered by some key into parts of equal size.
proc split_even {items parts} {
  set result {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $result
}

# Sorts instances by the x or y of their centres.
proc by_axis {insts axis} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  lmap item [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] $index] $inst }]] { lindex $item 1 }
}

# SCAN FLOPS BY CLOCK
# Every scan flop belongs to exactly one of the two clocks. The synchronizer stages with an asynchronous
# clear have no scan twin and stay off the chains.
set reg_names {}
foreach cell [all_registers -clock reg_clk -cells] { dict set reg_names [[sta::sta_to_db_inst $cell] getName] 1 }
set core_names {}
foreach cell [all_registers -clock core_clk -cells] { dict set core_names [[sta::sta_to_db_inst $cell] getName] 1 }
set core_flops {}
set reg_flops {}
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![string match SDF* $master]} {
    if {[string match DFF* $master]} { lappend skipped $name }
    continue
  }
  set in_core [dict exists $core_names $name]
  set in_reg [dict exists $reg_names $name]
  if {$in_core && !$in_reg} {
    lappend core_flops $inst
  } elseif {$in_reg && !$in_core} {
    lappend reg_flops $inst
  } else {
    error "scan: $name is clocked by [expr {$in_core ? "both clocks" : "neither clock"}]"
  }
}
puts "scan: [llength $core_flops] core_clk and [llength $reg_flops] reg_clk scan flops, [llength $skipped] flops left off: [lsort $skipped]"

# TILE ENDS OF THE CORE CHAINS
# The netlist already runs each core chain from its scan_in port through u_tile_0 to u_tile_11. The top's
# own core_clk flops go after u_tile_11, so the tiles' scan inputs keep the nets of the netlist, and the
# only change of clock timing along a chain, from the tiles to the top's flops, passes the lock-up latch
# at each tile's scan_out.
set chains 4
set last_tile [$block findInst u_tile_11]
set tail_starts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend tail_starts [term $last_tile scan_out\[$chain\]]
}
set channel_y [lindex [pin_centre [lindex $tail_starts 0]] 1]

# TAILS
# Each tail is a vertical stripe of the column, of equal size for the four chains. It starts beside
# u_tile_11's south pins at the channel's height, runs up the east half of the stripe's northern part
# and back down its west half, then down the west half of its southern part and back up its east half,
# and so ends near the channel again, from where its last flop drives the scan_out port's buffer.
set south {}
set north {}
foreach inst $core_flops {
  if {[lindex [centre $inst] 1] < $channel_y} { lappend south $inst } else { lappend north $inst }
}
set tails {}
foreach north_stripe [split_even [by_axis $north x] $chains] south_stripe [split_even [by_axis $south x] $chains] {
  lassign [split_even $north_stripe 2] north_west north_east
  lassign [split_even $south_stripe 2] south_west south_east
  lappend tails [concat [serpentine $north_east 1] [serpentine $north_west 0] [serpentine $south_west 0] [serpentine $south_east 1]]
}

# The reg_clk chain runs as one serpentine from the south.
set reg_chain [serpentine $reg_flops 1]

# STITCHING
# Threads flops onto the chain from a net and returns the last flop's QN net. SDFH has only QN, so each
# flop passes on the complement of what it holds.
proc thread {net flops} {
  foreach inst $flops {
    move_pin [term $inst SI] $net
    set net [[term $inst QN] getNet]
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set tail_start [lindex $tail_starts $chain]
  set tile_net [$tail_start getNet]
  set port_loads {}
  foreach iterm [$tile_net getITerms] {
    if {$iterm ne $tail_start} { lappend port_loads $iterm }
  }
  if {[llength [$tile_net getBTerms]]} { error "scan: [$tile_net getName] reaches a port without a buffer" }
  set net [thread $tile_net [lindex $tails $chain]]
  foreach iterm $port_loads { move_pin $iterm $net }
}

# REG_CLK CHAIN
# Its ports had no logic: scan_in[4] was unread and scan_out[4] tied low. The chain's last QN drives the
# port through a buffer of its own, since that QN net also carries function.
set net [thread [[$block findBTerm scan_in\[4\]] getNet] $reg_chain]
set port_out [[$block findBTerm scan_out\[4\]] getNet]
foreach iterm [$port_out getITerms] {
  set inst [$iterm getInst]
  if {![string match TIE* [[$inst getMaster] getName]]} { error "scan: scan_out\[4\] is driven by [$inst getName]" }
  odb::dbInst_destroy $inst
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_4]
[term $buffer A] connect $net
[term $buffer Y] connect $port_out
$buffer setLocation {*}[centre [lindex $reg_chain end]]
$buffer setPlacementStatus PLACED

# LEGAL PLACES
# The port buffer is placed beside the last flop and then legalized with the rest.
detailed_placement
check_placement

# CHAIN LIST
set scan_chains {}
for {set chain 0} {$chain <= $chains} {incr chain} {
  lappend scan_chains [list scan_in\[$chain\] scan_out\[$chain\]]
}
set tile_chain_file $::env(TILE_SCAN_CHAINS)
set scan_chain_file $::env(OUT_CHAINS)
source flow/top/scan_trace.tcl

estimate_parasitics -placement
puts [format "scan: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
