# SCAN CHAIN LIST
# The caller sets scan_chains as for scan_stitch.tcl and scan_chain_file, the list to write. Each chain is
# traced from its scan_in port through buffers and inverters, every scan flop from SI to QN and the
# lock-up latch from D to Q, to its scan_out port. The list gives each flop's chain, its position from
# scan_in, its name, and 1 where the data that reaches its SI is the inverse of the bit driven into scan_in.
set block [ord::get_db_block]

# next_on_chain NET PARITY OUT_PORT: {kind object parity} of the one chain element that NET reaches,
# through buffers and inverters; kind is flop, latch or port.
proc next_on_chain {net parity out_port} {
  set found {}
  set front [list [list $net $parity 0]]
  while {[llength $front]} {
    lassign [lindex $front 0] net parity depth
    set front [lrange $front 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} { lappend found [list port $bterm $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A" && $depth < 8} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend front [list $output [expr {[string match INV* $master] ? !$parity : $parity}] [expr {$depth + 1}]]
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
set index 0
foreach chain $::scan_chains {
  lassign $chain in_port out_port clock_port
  set net [[$block findBTerm $in_port] getNet]
  set parity 0
  set position 0
  set latch "none"
  set flops {}
  while 1 {
    lassign [next_on_chain $net $parity $out_port] kind object parity
    if {$kind eq "port"} break
    if {$kind eq "latch"} {
      set latch [$object getName]
      set net [[$object findITerm Q] getNet]
      continue
    }
    lappend flops [format "%d %d %s %d" $index $position [string map {\\ {}} [$object getName]] $parity]
    set parity [expr {!$parity}]
    set net [[$object findITerm QN] getNet]
    incr position
    if {$position > 1000000} { error "scan_trace: chain $index does not end" }
  }
  lappend lines [format "# chain %d: %s -> %s, %d flops, lock-up latch %s, scan_out inverted %d" \
    $index $in_port $out_port $position $latch $parity]
  lappend lines {*}$flops
  puts [format "scan_trace: chain %d %s -> %s, %d flops, latch %s, scan_out inverted %d" \
    $index $in_port $out_port $position $latch $parity]
  incr index
}

# Spare flip-flops stay off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
set on_chains [llength [lsearch -all -not -glob $lines "#*"]]
if {$on_chains != $scan_flops} { error "scan_trace: $on_chains of $scan_flops scan flops are on the chains" }

set file [open $::scan_chain_file w]
puts $file "# Scan chains of [$block getName], traced from its layout: chain, position from scan_in, flop, inverted."
puts $file "# inverted is 1 where the data reaching the flop's SI is the inverse of the bit driven into scan_in."
puts $file "# Names are those of the netlist, where each is an escaped identifier."
puts $file [join $lines "\n"]
close $file
