# CLOCK TREE REPORT
# The caller sets clock_report_file and clock_report_corners. At each corner, every register clock pin's
# latency (midway between early and late arrival, derates included) is read and grouped by the clock gate
# that drives its branch, or "ungated". The report gives each group's spread and its mean against the
# ungated registers' mean, which shows whether the gated branches are balanced with the rest.

source flow/common/clock_latency.tcl

# branch_gate ITERM: the clock gate above this clock pin, through the tree's buffers and inverters.
proc branch_gate {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "ungated" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "ungated" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { return "ungated" }
  }
  return "ungated"
}

set block [ord::get_db_block]
set report [open $::clock_report_file w]
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [$pin instance]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set name [get_full_name $pin]
    lappend sinks [list $name [branch_gate [$inst findITerm [get_name $pin]]]]
  }
  foreach corner $::clock_report_corners {
    set groups [dict create]
    set all {}
    foreach sink $sinks {
      lassign $sink name gate
      set latency [pin_latency [get_pins $name] $corner $clock_name]
      if {$latency eq ""} continue
      dict lappend groups $gate $latency
      lappend all $latency
    }
    if {![llength $all]} continue
    set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set reference $mean
    if {[dict exists $groups ungated]} {
      set free [dict get $groups ungated]
      set reference [expr {[tcl::mathop::+ {*}$free] / double([llength $free])}]
    }
    puts $report [format "%s at %s: %d registers, latency %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $clock_name $corner [llength $all] $low $high $mean [expr {$high - $low}]]
    puts $report [format "  %-60s %6s %8s %8s %8s %10s" branch count min mean max "mean-free"]
    set worst 0.0
    set rows {}
    dict for {gate values} $groups {
      set group_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      set offset [expr {$group_mean - $reference}]
      if {abs($offset) > abs($worst)} { set worst $offset }
      lappend rows [list $gate [llength $values] [tcl::mathfunc::min {*}$values] $group_mean \
        [tcl::mathfunc::max {*}$values] $offset]
    }
    foreach row [lsort -real -index 5 $rows] {
      puts $report [format "  %-60s %6d %8.1f %8.1f %8.1f %10.1f" {*}$row]
    }
    puts $report ""
    puts [format "clocks: %s at %s, %d registers, latency %.1f to %.1f ps (mean %.1f), spread %.1f ps, gated branches %d, worst branch mean %+.1f ps from the ungated mean" \
      $clock_name $corner [llength $all] $low $high $mean [expr {$high - $low}] \
      [expr {[dict size $groups] - [dict exists $groups ungated]}] $worst]
  }
}
close $report
