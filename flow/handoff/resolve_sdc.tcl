source flow/handoff/timing_session.tcl
source flow/handoff/slack_report.tcl

namespace eval resolve {
  variable out [open $::env(OUT_RECORDS).tmp w]
  variable root [file normalize [pwd]]
  variable references {}
  proc emit {args} { puts $resolve::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t] }
  proc label {object} { if {$object eq ""} { return - } else { sta::get_full_name $object } }

  # The SDC file and line of the command that led to this call, the file relative to the project's root.
  proc site {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] ne "source"} continue
      set path [file normalize [dict get $frame file]]
      if {[string match */flow/handoff/* $path]} continue
      if {[string first $resolve::root/ $path] == 0} { set path [string range $path [string length $resolve::root/] end] }
      return [list $path [dict get $frame line]]
    }
    error "resolve_sdc: no SDC line led to this port delay"
  }

  # One record a call: options as given, the reference pin by its name, the delay and the objects' names.
  proc record {command arguments} {
    set clock -
    set reference -
    set flags {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock { set clock [get_name [lindex [get_clocks [lindex $arguments [incr index]]] 0]] }
        -reference_pin { set reference [label [lindex [get_pins [lindex $arguments [incr index]]] 0]] }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} { lappend flags $word } else { lappend positional $word }
        }
      }
    }
    if {[llength $positional] != 2} { error "resolve_sdc: $command with [llength $positional] positional arguments: $arguments" }
    lassign $positional delay objects
    set names [lmap object $objects { label $object }]
    if {$reference ne "-"} { dict set resolve::references $clock $reference 1 }
    emit call {*}[site] $command $clock $reference [join $flags] $delay [join $names]
  }
}

# PORT DELAY CALLS
# Every set_input_delay and set_output_delay that the constraints run is recorded with the line that ran
# it, before the timer takes it.
foreach command {set_input_delay set_output_delay} {
  set origin [namespace origin $command]
  rename ::$command {}
  rename $origin ${origin}_resolved
  proc $origin {args} [format {
    resolve::record %s $args
    uplevel 1 [list %s_resolved {*}$args]
  } $command $origin]
  interp alias {} ::$command {} $origin
}

# PROJECT CONSTRAINTS
# The tree is built, so the helper that the constraints source counts the port budgets from the
# registers' mean clock arrival, over every corner of this session. The file is sourced from the
# project's root, as sign-off reads it, which also gives each of its lines to the records.
set ::clock_tree_built 1
resolve::emit session $::env(DESIGN) $::env(MODE) $::env(CORNERS) $::env(SDC)
uplevel #0 [list source $::env(SDC)]

# REFERENCE PINS
# For each clock that a budget counts from: the reference pin's early and late clock arrival and the
# mean over the clock's registers, at each corner (ps).
proc resolve::arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner name]} continue
      if {$name ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $found $corner $side]} { set time [tcl::mathfunc::$side $time [dict get $found $corner $side]] }
      dict set found $corner $side $time
    }
    $paths finish
  }
  return $found
}

sta::find_requireds
foreach clock [all_clocks] {
  resolve::emit propagated [get_name $clock] [$clock is_propagated]
}
dict for {clock pins} $resolve::references {
  dict for {label _} $pins {
    set times [resolve::arrivals [get_pins $label] $clock]
    foreach corner $::env(CORNERS) {
      if {![dict exists $times $corner min] || ![dict exists $times $corner max]} {
        error "resolve_sdc: no rising $clock edge reaches $label at $corner"
      }
      resolve::emit reference $clock $label $corner [format %.4f [dict get $times $corner min]] \
        [format %.4f [dict get $times $corner max]] [format %.4f [mean_clock_arrival $clock $corner]]
    }
  }
}

resolve::emit end
close $resolve::out
file rename -force $::env(OUT_RECORDS).tmp $::env(OUT_RECORDS)

# The project's constraints at each corner, for the hand-off's to be compared with.
handoff_slack_report $::env(OUT_TIMING)
