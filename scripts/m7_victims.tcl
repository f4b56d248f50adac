source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

namespace eval m7 {
  variable out [open $::env(M7_FACTS).tmp w]
  proc emit {args} { puts $m7::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t] }
  proc number {value} { expr {[string is double -strict $value] ? [format %.3f $value] : "none"} }
}

# SLACK AS SIGNED OFF
# The boundary figures of flat_timing.tcl are read without clock uncertainty and without common-path
# credit. Both are put back from the session's own constraints before any slack is read here.
set m7::file [open $flat::reports/effective.sdc]
foreach m7::line [split [read $m7::file] \n] {
  if {[string match "set_clock_uncertainty *" $m7::line]} { eval $m7::line }
}
close $m7::file
sta::set_crpr_enabled 1
m7::emit session [flat::input FLAT_MODE] [flat::input FLAT_CORNER]

# ENDPOINTS
foreach m7::check [flat::optional FLAT_CHECKS] {
  set m7::side [dict get {setup max hold min} $m7::check]
  set m7::count 0
  foreach m7::pin [sta::endpoints] {
    set m7::slack [get_property $m7::pin slack_$m7::side]
    if {![string is double -strict $m7::slack] || abs($m7::slack) > 1e6} continue
    m7::emit endpoint $m7::check [flat::name $m7::pin] [format %.3f $m7::slack]
    incr m7::count
  }
  m7::emit endpoints $m7::check $m7::count
}

# VICTIM NETS
# Each stage is timed from the latest (or earliest) arrival at the driver's inputs to the latest (or
# earliest) arrival at its loads, so the stage's change between two sessions is the delay that the
# reserved wires add to the driver and its wire.
proc m7::arrival {pin side} {
  set worst none
  foreach rf {rise fall} {
    set value [get_property $pin arrival_${side}_$rf]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$worst eq "none" || ($side eq "max" ? $value > $worst : $value < $worst)} { set worst $value }
  }
  return $worst
}

proc m7::worst {pins side} {
  set worst none
  foreach pin $pins {
    set value [arrival $pin $side]
    if {$value eq "none"} continue
    if {$worst eq "none" || ($side eq "max" ? $value > $worst : $value < $worst)} { set worst $value }
  }
  return $worst
}

proc m7::driver_inputs {pin} {
  set inputs {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} continue
    lappend inputs [[$edge from] pin]
  }
  $edges finish
  return [lsort -unique $inputs]
}

proc m7::loads {pin} {
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other eq $pin || [get_property $other is_hierarchical]} continue
    set direction [get_property $other direction]
    if {[$other is_top_level_port] ? $direction eq "output" : $direction ne "output"} { lappend loads $other }
  }
  $iterator finish
  return $loads
}

# A tile's output is driven by the leaf pin inside the tile.
proc m7::leaf_driver {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[get_property $other is_hierarchical] || [$other is_top_level_port]} continue
    if {[get_property $other direction] eq "output"} { lappend found $other }
  }
  $iterator finish
  return $found
}

# The worst path through a victim is looked up for the first M7_PATHS nets of the list, which is
# sorted by coupling.
set m7::paths [expr {[info exists ::env(M7_PATHS)] ? $::env(M7_PATHS) : 0}]
set m7::list [open [flat::readable $::env(M7_VICTIMS)]]
gets $m7::list m7::header
if {[lrange [split $m7::header \t] 0 1] ne {net driver}} { error "m7_victims: $::env(M7_VICTIMS) is no victim table" }
set m7::rank 0
while {[gets $m7::list m7::line] >= 0} {
  lassign [split $m7::line \t] m7::net m7::driver
  incr m7::rank
  set m7::pin [get_pins -quiet $m7::driver]
  if {![llength $m7::pin] && [llength [get_ports -quiet $m7::driver]]} {
    set m7::pin [sta::get_port_pin [get_ports $m7::driver]]
  }
  if {[llength $m7::pin] == 1 && [get_property $m7::pin is_hierarchical]} { set m7::pin [m7::leaf_driver $m7::pin] }
  if {[llength $m7::pin] != 1} {
    m7::emit victim_unknown $m7::net $m7::driver
    continue
  }
  # A net the timer can't take apart is recorded as such, for the judge to fail, and the rest go on.
  if {[catch {
    set m7::kind [expr {[sta::is_clock $m7::pin] ? "clock" : "data"}]
    set m7::inputs [expr {[$m7::pin is_top_level_port] ? [list $m7::pin] : [m7::driver_inputs $m7::pin]}]
    set m7::loads [m7::loads $m7::pin]
    set m7::figures {}
    foreach m7::side {max min} {
      lappend m7::figures [m7::number [m7::worst $m7::inputs $m7::side]] [m7::number [m7::worst $m7::loads $m7::side]]
    }
    set m7::slacks [lmap m7::side {max min} { m7::number [get_property $m7::pin slack_$m7::side] }]
    set m7::first [expr {[llength $m7::loads] ? [flat::name [lindex $m7::loads 0]] : "none"}]
  } m7::message]} {
    puts stderr "m7_victims: $m7::net: $::errorInfo"
    m7::emit victim_error $m7::net $m7::driver $m7::message
    continue
  }
  m7::emit victim $m7::net $m7::kind [flat::name $m7::pin] [llength $m7::loads] {*}$m7::figures {*}$m7::slacks $m7::first
  if {$m7::kind eq "data" && $m7::rank <= $m7::paths} {
    foreach m7::side {max min} {
      set m7::ends [find_timing_paths -through $m7::pin -path_delay $m7::side -group_path_count 1 -sort_by_slack]
      if {![llength $m7::ends]} continue
      set m7::end [lindex $m7::ends 0]
      m7::emit victim_path $m7::net $m7::side [flat::ps [$m7::end slack]] \
        [flat::name [get_property $m7::end startpoint]] [flat::name [$m7::end pin]]
    }
  }
}
close $m7::list

m7::emit end
close $m7::out
file rename -force $::env(M7_FACTS).tmp $::env(M7_FACTS)
