# SCAN CHAIN LIST
# Each chain is traced from its scan_in port through buffers and inverters, every scan flop from SI to QN,
# lock-up latches from D to Q and each tile from scan_in to scan_out, to its scan_out port. The list has
# the tile's format: chain, position from scan_in, element, and 1 where the data that reaches the element
# is the inverse of the bit driven into scan_in. A tile is one element, and the tile's own chain list gives
# whether its scan_out inverts; without that list the parity after a tile is written as x.
# The caller sets scan_chains ({scan_in_port scan_out_port} for each chain), tile_chain_file and
# scan_chain_file.
set block [ord::get_db_block]

# The inverse of a parity, which stays x where it is not known.
proc flip {parity} {
  expr {$parity eq "x" ? "x" : !$parity}
}

set tile_inverts {}
if {[file exists $tile_chain_file]} {
  set file [open $tile_chain_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^# chain (\d+):.*scan_out inverted ([01])} $line -> chain inverted]} {
      dict set tile_inverts $chain $inverted
    }
  }
  close $file
}

# next_on_chain NET PARITY OUT_PORT: {kind object pin parity} of the one chain element that NET reaches
# through buffers and inverters; kind is flop, latch, tile or port.
proc next_on_chain {net parity out_port} {
  set found {}
  set front [list [list $net $parity 0]]
  while {[llength $front]} {
    lassign [lindex $front 0] net parity depth
    set front [lrange $front 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} { lappend found [list port $bterm "" $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list tile $inst $pin $parity]
      } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $pin $parity]
      } elseif {[regexp {^D[HL]L} [$master getName]] && $pin eq "D"} {
        lappend found [list latch $inst $pin $parity]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && $pin eq "A" && $depth < 8} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend front [list $output [expr {[string match INV* [$master getName]] ? [flip $parity] : $parity}] [expr {$depth + 1}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan_trace: net [$net getName] reaches [llength $found] chain elements, not one"
  }
  return [lindex $found 0]
}

set lines {}
set traced_flops 0
set index 0
foreach chain $scan_chains {
  lassign $chain in_port out_port
  set net [[$block findBTerm $in_port] getNet]
  set parity 0
  set position 0
  set counts {flop 0 latch 0 tile 0}
  set elements {}
  while 1 {
    lassign [next_on_chain $net $parity $out_port] kind object pin parity
    if {$kind eq "port"} break
    lappend elements [format "%d %d %s %s" $index $position [$object getName] $parity]
    dict incr counts $kind
    incr position
    switch $kind {
      flop {
        set net [[$object findITerm QN] getNet]
        set parity [flip $parity]
      }
      latch {
        set net [[$object findITerm Q] getNet]
      }
      tile {
        set chain_index [string range $pin [string first \[ $pin]+1 end-1]
        set net [[$object findITerm scan_out\[$chain_index\]] getNet]
        if {![dict exists $tile_inverts $chain_index]} {
          set parity x
        } elseif {[dict get $tile_inverts $chain_index]} {
          set parity [flip $parity]
        }
      }
    }
    if {$net eq "NULL"} { error "scan_trace: chain $index stops at [$object getName]" }
    if {$position > 1000000} { error "scan_trace: chain $index does not end" }
  }
  lappend lines [format "# chain %d: %s -> %s, %d elements: %d flops, %d lock-up latches, %d tiles, scan_out inverted %s" \
    $index $in_port $out_port $position {*}[dict values $counts] $parity]
  lappend lines {*}$elements
  puts [format "scan_trace: chain %d %s -> %s, %d flops, %d latches, %d tiles, scan_out inverted %s" \
    $index $in_port $out_port {*}[dict values $counts] $parity]
  incr traced_flops [dict get $counts flop]
  incr index
}

# Spare flip-flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
if {$traced_flops != $scan_flops} { error "scan_trace: $traced_flops of $scan_flops scan flops are on the chains" }

set file [open $scan_chain_file w]
puts $file "# Scan chains of [$block getName], traced from its layout: chain, position from scan_in, element, inverted."
puts $file "# inverted is 1 where the data reaching the element is the inverse of the bit driven into scan_in; a tile is one element."
puts $file [join $lines "\n"]
close $file
