# SESSION
# Flat: the block from the hand-off netlists and parasitics of both levels, read and constrained as the
# project's flat sessions do it, without their slack reports and tile boundaries (FLAT_CHECKS empty,
# FLAT_BOUNDARY 0). Model (BLOCK_LIBERTY set): one instance of the block's timing model in a netlist of
# the block's own ports, under the same constraints, as the chip would time it. Top (BLOCK_TILE_LIBERTY
# set): the top's netlist and parasitics with the tiles as their models, for the ports whose paths stay
# in the top.
namespace eval ports {
  proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
  proc name {object} { sta::get_full_name $object }

  # As scripts/flat_timing.tcl constrains the flat block. The constraints' loads are timed only once the
  # parasitics, if any, are read again.
  proc constrain {spef} {
    set here [pwd]
    cd $::env(FLAT_ROOT)
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(FLAT_SDC)]
    cd $here
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    if {$spef ne ""} { read_spef $spef }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    write_sdc -no_timestamp $::env(FLAT_REPORTS)/effective.sdc
  }
}

if {[info exists ::env(BLOCK_LIBERTY)]} {
  set ports::cell $::env(FLAT_TOP)

  # The context module declares the block's ports as the routed netlist does and passes each one on.
  set file [open $::env(FLAT_TOP_NETLIST)]
  set names {}
  set declarations {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      if {[regexp "^module $ports::cell \\((.*)" $line -> rest]} { set inside 1; set line $rest } else continue
    }
    if {[llength $declarations] == 0 || [regexp {^\s*(input|output)\s} $line]} {
      if {[regexp {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;} $line]} {
        lappend declarations [string trim $line]
      } elseif {![llength $declarations]} {
        foreach name [split [string map {) {} ; {}} $line] ,] {
          if {[string trim $name] ne ""} { lappend names [string trim $name] }
        }
      }
      continue
    }
    break
  }
  close $file
  if {![llength $names] || [llength $names] != [llength $declarations]} {
    error "block_ports: [llength $names] ports and [llength $declarations] declarations of $ports::cell in $::env(FLAT_TOP_NETLIST)"
  }
  set context [open $::env(BLOCK_CONTEXT) w]
  puts $context "module ${ports::cell}_context ([join $names {, }]);"
  foreach line $declarations { puts $context " $line" }
  puts $context " $ports::cell u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $context endmodule
  close $context

  catch {suppress_msg 1212}
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  read_liberty $::env(BLOCK_LIBERTY)
  read_verilog $::env(BLOCK_CONTEXT)
  link_design ${ports::cell}_context

  ports::constrain {}
} elseif {[info exists ::env(BLOCK_TILE_LIBERTY)]} {
  set ports::cell $::env(FLAT_TOP)
  catch {suppress_msg 1212}
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  read_liberty $::env(BLOCK_TILE_LIBERTY)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design $ports::cell
  read_spef $::env(FLAT_TOP_SPEF)
  ports::constrain $::env(FLAT_TOP_SPEF)
} else {
  set ports::cell $::env(FLAT_TOP)
  source scripts/flat_timing.tcl
}

# MODEL CONDITIONS
# The models are written without clock uncertainty, so both sessions read the ports without it and
# without common-path credit, as the tile's comparison does.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
sta::set_crpr_enabled 0
sta::find_requireds
set_cmd_units -time ps -capacitance fF

# FACTS
# Records as scripts/flat_timing.tcl writes them at a tile's pins, here at the block's ports, so that
# check_views.py can read them: required times at each input for setup (max) and hold (min), early and
# late arrivals at each output from the clock edges at the block's clock ports, and the delays from an
# input to an output of the paths that an input launches.
set ports::out [open $::env(PORT_FACTS).tmp w]
proc ports::emit {args} { puts $ports::out [join $args \t] }
ports::emit session $::env(FLAT_MODE) $::env(FLAT_CORNER)
if {[info exists ::env(BLOCK_LIBERTY)]} { ports::emit model $::env(BLOCK_LIBERTY) }

# {clock rf edge} -> arrival (s) of the clock paths at a pin for one side, the worst for the side.
proc ports::clock_times {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set iterator [$vertex path_iterator $rf $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ ([v^])(?:max|min) (\S+) ([v^])( \(clock)?} $tag -> path_rf clock edge on_clock]} {
        error "block_ports: cannot read the tag $tag"
      }
      set time [$path arrival]
      if {$on_clock eq "" || abs($time) > 1e-6} continue
      set key [list $clock [dict get {^ rise v fall} $path_rf] $edge]
      set worse [expr {$side eq "max" ? "max" : "min"}]
      if {[dict exists $found $key]} { set time [tcl::mathfunc::$worse $time [dict get $found $key]] }
      dict set found $key $time
    }
    $iterator finish
  }
  return $found
}

# {kind key} -> time (s) of the paths that end at an output for one side, the worst of each key: kind
# launch for those that a clock's register launches, keyed {clock rf edge} with their arrival, and kind
# through for those that an input launches, keyed {input input_rf rf} with their delay from the input.
# Paths of both kinds can share one arrival in the timer's graph, where the earlier one hides the
# other, so the worst paths to the output are listed one by one.
proc ports::output_paths {port side} {
  set found {}
  set worse [expr {$side eq "max" ? "max" : "min"}]
  foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 50] {
    set path [$end path]
    if {![regexp {^\S+ \S+ ([v^])(?:max|min) (\S+) ([v^])} [$path tag] -> path_rf clock edge]} {
      error "block_ports: cannot read the tag [$path tag]"
    }
    set rf [dict get {^ rise v fall} $path_rf]
    set start [$path start_path]
    set start_pin [$start pin]
    if {[$start_pin is_top_level_port] && ![sta::is_clock_src $start_pin]} {
      if {![regexp {^\S+ \S+ ([v^])} [$start tag] -> start_rf]} { error "block_ports: cannot read the tag [$start tag]" }
      set key [list through [list [ports::name $start_pin] [dict get {^ rise v fall} $start_rf] $rf]]
      set time [expr {[$path arrival] - [$start arrival]}]
    } else {
      set key [list launch [list $clock $rf $edge]]
      set time [$path arrival]
    }
    if {[dict exists $found $key]} { set time [tcl::mathfunc::$worse $time [dict get $found $key]] }
    dict set found $key $time
  }
  return $found
}

# The required time at an input of the paths that end at a register's or a model's check, the worst for
# the side, or empty. A path to an output is left out: its required time counts from the output delay's
# reference pin, which a model has no counterpart of, and the delay from input to output is compared
# instead.
proc ports::required {port rf side} {
  set worst {}
  foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set path [$end path]
    if {[[$path pin] is_top_level_port]} continue
    # Slack is the required less the arrival for setup, and the reverse for hold.
    set start_arrival [[$path start_path] arrival]
    set required [expr {$side eq "max" ? $start_arrival + [$end slack] : $start_arrival - [$end slack]}]
    if {$worst eq "" || ($side eq "max" ? $required < $worst : $required > $worst)} { set worst $required }
  }
  return $worst
}

set ports::clock_pins {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    set early [ports::clock_times $pin min]
    set late [ports::clock_times $pin max]
    set rise [list [get_name $clock] rise ^]
    set fall [list [get_name $clock] fall v]
    if {![dict exists $early $rise] || ![dict exists $late $rise]} {
      error "block_ports: no rising edge of [get_name $clock] at its port"
    }
    set falling [expr {[dict exists $early $fall] && [dict exists $late $fall] ?
      [list [ports::ps [dict get $early $fall]] [ports::ps [dict get $late $fall]]] : {none none}}]
    ports::emit tile_clock $ports::cell [ports::ps [dict get $early $rise]] [ports::ps [dict get $late $rise]] \
      {*}$falling [format %.3f [get_property $pin slew_max_rise]] [format %.3f [get_property $pin slew_max_fall]] \
      none [ports::name $pin]
    lappend ports::clock_pins [ports::name $pin]
  }
}

foreach direction {output input} {
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set label [ports::name $pin]
    if {$label in $ports::clock_pins || [get_property $port direction] ne $direction} continue
    ports::emit port $ports::cell $label $direction
    if {$direction eq "input"} {
      set value [sta::pin_sim_logic_value $pin]
      if {$value in {0 1}} {
        ports::emit constant $ports::cell $label $value
        continue
      }
      foreach side {max min} check {setup hold} {
        foreach rf {rise fall} {
          set required [ports::required $port $rf $side]
          if {$required eq ""} continue
          ports::emit in $ports::cell $label $rf $check [ports::ps $required] \
            [format %.3f [get_property $pin slew_${side}_$rf]] $label
        }
      }
    } else {
      set load [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
      foreach side {max min} {
        dict for {key time} [ports::output_paths $port $side] {
          lassign $key kind values
          if {$kind eq "launch"} {
            lassign $values clock rf edge
            ports::emit out $ports::cell $label $rf $side $edge [ports::ps $time] $load $label
          } else {
            lassign $values input input_rf rf
            ports::emit through $ports::cell $input $input_rf $label $rf $side [ports::ps $time]
          }
        }
      }
    }
  }
}

ports::emit end
close $ports::out
file rename -force $::env(PORT_FACTS).tmp $::env(PORT_FACTS)
