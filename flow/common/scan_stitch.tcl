# SCAN STITCHING
# The caller sets scan_chains, {scan_in_port scan_out_port clock_port} for each chain, and scan_lockup,
# the lock-up latch master (pins D, CLK, Q, transparent while CLK is low). Every scan flop (SDF*, pins SI,
# QN, CLK) whose clock traces back to a chain's clock port goes on one of that clock's chains. The flops
# of one clock are cut into strips of equal count across the edge that holds the scan pins, one strip a
# chain. Each strip is walked as a serpentine of an even number of lanes, away from that edge and back,
# so a chain starts and ends near its pins, where its lock-up latch is placed.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# split_even ITEMS COUNT: COUNT consecutive groups of ITEMS whose sizes differ by one at most.
proc split_even {items count} {
  set groups {}
  set total [llength $items]
  set start 0
  for {set group 0} {$group < $count} {incr group} {
    set end [expr {($group + 1) * $total / $count}]
    lappend groups [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $groups
}

# clock_port_of ITERM: the port at the root of the clock that reaches this clock pin through buffers,
# inverters and clock gates, or "" where none does.
proc clock_port_of {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach input {CLK A} {
      set candidate [$inst findITerm $input]
      if {$candidate ne "NULL"} { set iterm $candidate; break }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

# ELEMENTS BY CLOCK
# An element is {x y instance}; x and y are the centre of the cell in microns.
set chain_clocks {}
foreach chain $::scan_chains { dict set chain_clocks [lindex $chain 2] {} }
set elements [dict create]
set unchained 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $chain_clocks $clock]} {
    incr unchained
    continue
  }
  set box [$inst getBBox]
  dict lappend elements $clock [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
if {$unchained} { error "scan_stitch: $unchained scan flops have a clock that no chain names" }

# PIN EDGE
# across runs along the edge that holds the scan pins, along runs away from it.
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
lassign [port_centre [lindex $::scan_chains 0 0]] pin_x pin_y
set gaps [list south [expr {$pin_y - $die_y0}] north [expr {$die_y1 - $pin_y}] \
  west [expr {$pin_x - $die_x0}] east [expr {$die_x1 - $pin_x}]]
set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
proc across_along {edge x y} {
  upvar die_y1 die_y1 die_x1 die_x1
  switch $edge {
    south { list $x $y }
    north { list $x [expr {$die_y1 - $y}] }
    west  { list $y $x }
    east  { list $y [expr {$die_x1 - $x}] }
  }
}

# ORDER
# chain_order: {chain index} {instance ...}
set chain_order [dict create]
dict for {clock members} $elements {
  set points {}
  foreach member $members {
    lassign $member x y inst
    lappend points [list {*}[across_along $edge $x $y] $inst]
  }
  set indices {}
  set index 0
  foreach chain $::scan_chains {
    if {[lindex $chain 2] eq $clock} {
      lappend indices [list [lindex [across_along $edge {*}[port_centre [lindex $chain 0]]] 0] $index]
    }
    incr index
  }
  set indices [lsort -real -index 0 $indices]
  set strips [split_even [lsort -real -index 0 $points] [llength $indices]]
  foreach strip $strips chain $indices {
    lassign $chain pin_across index
    set first [lindex $strip 0]
    set last [lindex $strip end]
    set width [expr {[lindex $last 0] - [lindex $first 0]}]
    set alongs [lsort -real [lmap point $strip { lindex $point 1 }]]
    set length [expr {[lindex $alongs end] - [lindex $alongs 0]}]

    # The lane width that makes the hop along a lane (one over density times width) and across it
    # (a third of the width) cost the same.
    set lane_width [expr {sqrt(3.0 * max($width, 1.0) * max($length, 1.0) / [llength $strip])}]
    set lanes [expr {max(2, 2 * round($width / $lane_width / 2.0))}]
    set lanes [expr {min($lanes, 2 * ([llength $strip] / 2))}]
    set lane_groups [split_even $strip [expr {max($lanes, 1)}]]

    # Start in the lane nearer the chain's scan_in port.
    if {$pin_across > ([lindex $first 0] + [lindex $last 0]) / 2.0} {
      set lane_groups [lreverse $lane_groups]
    }
    set order {}
    set lane 0
    foreach group $lane_groups {
      set sorted [lsort -real -index 1 $group]
      if {$lane % 2} { set sorted [lreverse $sorted] }
      foreach point $sorted { lappend order [lindex $point 2] }
      incr lane
    }
    dict set chain_order $index $order
  }
}

# REWIRING
# Each SI is moved from its own QN (or from buffers that placement put there) to the previous element.
# The names of the old SI nets are kept so that buffers left driving nothing can be removed afterwards.
set old_nets {}
set index 0
foreach chain $::scan_chains {
  lassign $chain in_port out_port clock_port
  if {![dict exists $chain_order $index]} { error "scan_stitch: chain $index ($in_port) gets no flops" }
  set source [[$block findBTerm $in_port] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $source
  }
  foreach inst [dict get $chain_order $index] {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      lappend old_nets [$old getName]
      $si disconnect
    }
    $si connect $source
    set source [[$inst findITerm QN] getNet]
  }

  # LOCK-UP LATCH
  # The scan_out port loses its tie cell and is driven by a latch that holds the last flop's data over
  # the low phase, so the next chain may be clocked later.
  set out_bterm [$block findBTerm $out_port]
  set out_net [$out_bterm getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block $out_port]
    $out_bterm connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set busy 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set busy 1 }
      }
      if {!$busy} { odb::dbInst_destroy $driver }
    }
  }
  set latch [odb::dbInst_create $block [$db findMaster $::scan_lockup] scan_lockup_$index]
  if {$latch eq "NULL"} { error "scan_stitch: no master $::scan_lockup" }
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
  [$latch findITerm Q] connect $out_net

  # The latch goes inside the core next to its port; detailed placement makes it legal.
  lassign [port_centre $out_port] x y
  set core [$block getCoreArea]
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [[$latch getMaster] getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [[$latch getMaster] getHeight])}]
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  puts [format "scan_stitch: chain %d %s -> %s, %d flops" $index $in_port $out_port [llength [dict get $chain_order $index]]]
  incr index
}

# DANGLING BUFFERS
# A buffer or inverter whose output now drives nothing is removed, then its input net is looked at again.
set removed 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend old_nets [$input getName] }
}
puts "scan_stitch: $edge edge, [llength $::scan_chains] chains, removed $removed buffers left driving nothing"
