# FACTS FILE
# One record a line, tab-separated, times in ps, for flat_timing.py, check_clocks.py and check_views.py.
namespace eval flat {
  proc input {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "flat_timing: $name is not set" }
    return $::env($name)
  }
  proc optional {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }
  proc readable {path} {
    if {![file readable $path]} { error "flat_timing: cannot read $path" }
    return $path
  }
  proc emit {args} { puts $flat::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t] }
  proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
  proc name {object} { sta::get_full_name $object }

  variable clock_name [input FLAT_CLOCK]
  variable facts [input FLAT_FACTS]
  variable reports [input FLAT_REPORTS]
  variable out [open $facts.tmp w]
  file mkdir $reports
}

# LIBRARIES AND NETLISTS
# The Liberty warnings about timing groups on output ports come from the kit and say nothing here.
# With FLAT_TILE_LIBERTY set, the session times the top as the top does, with the tile's timing model in
# place of its netlist and parasitics, and check_views.py compares the two sessions at the tile pins.
catch {suppress_msg 1212}
foreach flat::lib [flat::input FLAT_LIBS] { read_liberty [flat::readable $flat::lib] }
set flat::model [flat::optional FLAT_TILE_LIBERTY]
if {$flat::model ne ""} {
  read_liberty [flat::readable $flat::model]
} else {
  read_verilog [flat::readable [flat::input FLAT_TILE_NETLIST]]
}
read_verilog [flat::readable [flat::input FLAT_TOP_NETLIST]]
link_design [flat::input FLAT_TOP]

set flat::tiles [flat::input FLAT_INSTANCES]
foreach flat::tile $flat::tiles {
  set flat::instance [get_cells -quiet $flat::tile]
  if {[llength $flat::instance] != 1 || [get_property $flat::instance ref_name] ne [flat::input FLAT_TILE]} {
    error "flat_timing: $flat::tile is no instance of [flat::input FLAT_TILE] in the linked netlist"
  }
}
flat::emit session [flat::input FLAT_MODE] [flat::input FLAT_CORNER]
if {$flat::model ne ""} { flat::emit model $flat::model }
flat::emit cells [llength [sta::network_leaf_instances]]

# PARASITICS
# Each file is read with the hierarchy divider that its header names. A tile's file is read once for every
# copy, under that copy's instance path.
proc flat::parasitics {spef args} {
  set header [open [readable $spef]]
  set divider /
  while {[gets $header line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $header
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
flat::parasitics [flat::input FLAT_TOP_SPEF]

# ABUTTED PINS
# Pins of abutted tiles touch, so the top's extraction holds no net between them, and each tile's file ends
# at its own pin. Without a link the timer sees the two halves apart and times the driver without its wire.
# A net of no length between the two pins joins them, for every net of the top that only joins tile pins
# and that the top's file leaves out.
proc flat::extracted {spef} {
  set names {}
  set map {}
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      dict set names [lindex [split $line] 1] 1
    } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> index label]} {
      dict set map $index $label
    }
  }
  close $file
  set found {}
  foreach label [dict keys $names] {
    if {[dict exists $map $label]} { set label [dict get $map $label] }
    dict set found [string map {\\ {}} $label] 1
  }
  return $found
}

proc flat::spef_name {text} { regsub -all {[^A-Za-z0-9_\[\]]} $text {\\&} }
proc flat::spef_pin {text} {
  set at [string last / $text]
  string cat [spef_name [string range $text 0 $at-1]] : [spef_name [string range $text $at+1 end]]
}

proc flat::join_abutted {spef path} {
  set extracted [extracted $spef]
  set out [open $path w]
  puts $out "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[input FLAT_TOP]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing\""
  puts $out "*VERSION \"1\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $out "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $out "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  set joined 0
  foreach net [get_nets -quiet *] {
    set label [name $net]
    if {[dict exists $extracted $label]} continue
    set drivers {}
    set loads {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_top_level_port] || ![get_property $pin is_hierarchical]} { set drivers {}; set loads {}; break }
      if {[get_property $pin direction] eq "output"} { lappend drivers $pin } else { lappend loads $pin }
    }
    $iterator finish
    if {[llength $drivers] != 1 || ![llength $loads]} continue
    set nodes [lmap pin [concat $drivers $loads] { spef_pin [name $pin] }]
    puts $out "*D_NET [spef_name $label] 0\n*CONN\n*I [lindex $nodes 0] O"
    foreach node [lrange $nodes 1 end] { puts $out "*I $node I" }
    puts $out "*CAP\n1 [lindex $nodes 0] 0\n*RES"
    set index 0
    foreach node [lrange $nodes 1 end] { puts $out "[incr index] [lindex $nodes 0] $node 0.001" }
    puts $out "*END\n"
    incr joined
  }
  close $out
  emit abutted $joined
  if {$joined} { read_spef $path }
}
if {$flat::model eq ""} {
  flat::join_abutted [flat::input FLAT_TOP_SPEF] $flat::reports/abutted.spef
  foreach flat::tile $flat::tiles { flat::parasitics [flat::input FLAT_TILE_SPEF] -path $flat::tile }
}

# A driver without parasitics counts only where its net has a load: unused adder carries and SRAM outputs
# are listed by the timer too.
proc flat::unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set loaded 0
  set listed 0
  foreach line [lrange [split $text \n] 1 end] {
    set label [string trim $line]
    if {$label eq "" || [string match "Found *" $label]} continue
    incr listed
    set pin [get_pins -quiet $label]
    if {![llength $pin] && [llength [get_ports -quiet $label]]} { set pin [sta::get_port_pin [get_ports $label]] }
    if {![llength $pin]} { emit unannotated_unknown $label; continue }
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other eq $pin || [get_property $other is_hierarchical]} continue
      if {[get_property $other direction] eq "input" || [$other is_top_level_port]} {
        incr loaded
        emit unannotated_loaded $label
        break
      }
    }
    $iterator finish
  }
  emit unannotated $listed $loaded
}
flat::unannotated

# CONSTRAINTS
# The SDC names its files from the project's root and sources the port budget helper, which measures the
# mean clock arrival at the registers once the tree is built.
set flat::here [pwd]
cd [flat::input FLAT_ROOT]
set ::clock_tree_built 1
source [flat::input FLAT_SDC]
cd $flat::here
foreach flat::clock [all_clocks] { if {![$flat::clock is_virtual]} { set_propagated_clock $flat::clock } }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
write_sdc -no_timestamp $flat::reports/effective.sdc
flat::emit sdc $flat::reports/effective.sdc

# SLACK
proc flat::worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return [list none {} {}] }
  set end [lindex $ends 0]
  list [ps [$end slack]] [name [get_property $end startpoint]] [name [$end pin]]
}

proc flat::pair {from to side} {
  set inputs [get_pins -quiet [lmap pattern [input FLAT_CHAIN_INPUTS] { string cat $to / $pattern }]]
  if {![llength $inputs]} { error "flat_timing: $to has no pins named [input FLAT_CHAIN_INPUTS]" }
  set ends [find_timing_paths -through $inputs -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return [list none {} {}] }
  set end [lindex $ends 0]
  set found [list [ps [$end slack]] [name [get_property $end startpoint]] [name [$end pin]]]
  # The report finds its paths anew, which frees the ones found above.
  set report [open $flat::reports/pairs_$side.rpt a]
  puts $report "Pair: $from -> $to"
  close $report
  report_checks -through $inputs -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap} -digits 1 >> $flat::reports/pairs_$side.rpt
  return $found
}

# A path through two hierarchical pins on one net is never found, so a pair is the worst path through the
# later tile's chain inputs. Their only driver is the earlier tile, which the judge checks by the names.
file delete -force $flat::reports/pairs_max.rpt $flat::reports/pairs_min.rpt
foreach flat::check [flat::optional FLAT_CHECKS] {
  set flat::side [dict get {setup max hold min} $flat::check]
  flat::emit worst $flat::check {*}[flat::worst $flat::side]
  flat::emit tns $flat::check [flat::ps [sta::total_negative_slack_cmd $flat::side]]
  flat::emit violators $flat::check [sta::endpoint_violation_count $flat::side]
  report_checks -path_delay $flat::side -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $flat::reports/$flat::check.rpt
  foreach flat::from [lrange $flat::tiles 0 end-1] flat::to [lrange $flat::tiles 1 end] {
    flat::emit pair $flat::check $flat::from $flat::to {*}[flat::pair $flat::from $flat::to $flat::side]
  }
}

# NAMED ENDS
# FLAT_ENDS lists groups as NAME {PIN PATTERN ...}: the worst path of each check to the group's pins, with its
# report, for the registers that a change touched.
foreach {flat::group flat::patterns} [flat::optional FLAT_ENDS] {
  set flat::pins [get_pins -quiet $flat::patterns]
  if {![llength $flat::pins]} { error "flat_timing: no pin matches the group $flat::group" }
  foreach flat::check [flat::optional FLAT_CHECKS] {
    set flat::side [dict get {setup max hold min} $flat::check]
    set flat::ends [find_timing_paths -to $flat::pins -path_delay $flat::side -group_path_count 1 -sort_by_slack]
    if {![llength $flat::ends]} {
      flat::emit ends $flat::group $flat::check none - - [llength $flat::pins]
      continue
    }
    set flat::end [lindex $flat::ends 0]
    flat::emit ends $flat::group $flat::check [flat::ps [$flat::end slack]] \
      [flat::name [get_property $flat::end startpoint]] [flat::name [$flat::end pin]] [llength $flat::pins]
    report_checks -to $flat::pins -path_delay $flat::side -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $flat::reports/${flat::group}_$flat::check.rpt
  }
}

# RESET ASSERTION
# From each reset pin's fall to the registers that sample it. The interface specification's edge counts
# hold while this stays under one core_clk period.
if {"setup" in [flat::optional FLAT_CHECKS]} {
  foreach port [flat::optional FLAT_RESETS] {
    set worst ""
    foreach end [find_timing_paths -fall_from [get_ports $port] -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1] {
      set points [get_property $end points]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      if {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay [flat::name [get_property $end endpoint]]]
      }
    }
    if {$worst eq ""} {
      flat::emit reset_arrival $port none -
    } else {
      flat::emit reset_arrival $port [format %.3f [lindex $worst 0]] [lindex $worst 1]
    }
  }
}

# CLOCK TREE SLEW
# Every pin that carries a clock: port, buffers, gates, muxes and register clock pins.
proc flat::clock_slews {} {
  foreach instance [sta::network_leaf_instances] {
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![sta::is_clock $pin]} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      emit clock_slew [name $pin] [format %.3f $slew] {*}[lmap clock [get_property $pin clocks] { name $clock }]
    }
    $iterator finish
  }
  foreach port [get_ports -quiet *] {
    set port [sta::get_port_pin $port]
    if {![sta::is_clock $port]} continue
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    emit clock_slew [name $port] [format %.3f $slew] {*}[lmap clock [get_property $port clocks] { name $clock }]
  }
}
set_cmd_units -time ps -capacitance fF
flat::clock_slews

# CLOCK ARRIVALS AND TILE BOUNDARIES
# The boundary is read without clock uncertainty and without common-path credit, in the flat session and in
# the session with the tile's model alike: the model's clock starts at the tile's pin, so a path through it
# shares no clock path with a launch outside. Clock latency and skew take the midpoint of the early and late
# arrivals.
if {[flat::optional FLAT_BOUNDARY] eq "1"} {
  set flat::core [get_clocks [flat::input FLAT_CLOCK]]
  set_clock_uncertainty -setup 0 $flat::core
  set_clock_uncertainty -hold 0 $flat::core
  sta::set_crpr_enabled 0
  sta::find_requireds
  set flat::period [$flat::core period]
  set flat::edges [dict create ^ 0.0 v [expr {$flat::period / 2}]]
}

# {rf minmax clock edge clocked} of a path's tag; clocked is 1 on the clock network.
proc flat::tag {path} {
  if {![regexp {^\S+ \S+ ([v^])(max|min) (\S+) ([v^])( \(clock)?} [$path tag] -> rf side clock edge clocked]} {
    error "flat_timing: cannot read the tag [$path tag]"
  }
  list [dict get {^ rise v fall} $rf] $side $clock $edge [expr {$clocked ne ""}]
}

# {rf edge} -> time (s) at the pin's vertex for the given side, of data (clocked 0) or clock (clocked 1) paths,
# arrival or required, worst for the side.
proc flat::times {pin side clocked what} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set iterator [$vertex path_iterator $rf $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [tag $path] path_rf path_side clock edge on_clock
      if {$clock ne $flat::clock_name || $on_clock != $clocked} continue
      set time [expr {$what eq "arrival" ? [$path arrival] : [$path required]}]
      # No check reaching the pin leaves an infinite required time, or none at all (0).
      if {abs($time) > 1e-6 || ($what eq "required" && $time == 0.0)} continue
      set key [list $path_rf $edge]
      set worse [expr {($side eq "max") == ($what eq "arrival") ? "max" : "min"}]
      if {[dict exists $found $key]} { set time [tcl::mathfunc::$worse $time [dict get $found $key]] }
      dict set found $key $time
    }
    $iterator finish
  }
  return $found
}

# The leaf pins on the other side of a hierarchical pin: {inside outside}.
proc flat::across {hierarchical} {
  set tile [lindex [split [name $hierarchical] /] 0]
  set inside {}
  set outside {}
  set iterator [$hierarchical connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_top_level_port] && [get_property $pin is_hierarchical]} continue
    if {[string match $tile/* [name $pin]]} { lappend inside $pin } else { lappend outside $pin }
  }
  $iterator finish
  list $inside $outside
}

# {rf edge} -> {early late} clock latency (s) at the pin, from the clock's edge at its source.
proc flat::latency {pin} {
  set early [times $pin min 1 arrival]
  set result {}
  dict for {key late} [times $pin max 1 arrival] {
    if {![dict exists $early $key]} continue
    lassign $key rf edge
    set offset [dict get $flat::edges $edge]
    dict set result $rf$edge [list [expr {[dict get $early $key] - $offset}] [expr {$late - $offset}]]
  }
  return $result
}

proc flat::middle {times} { expr {([lindex $times 0] + [lindex $times 1]) / 2} }

# A hierarchical pin has no timing node, so a tile pin is timed at the leaf pin just inside it: the port
# buffer that the tile's flow places at each data pin, and the first cell of the tile's clock tree. The gap
# to the leaf pin outside is reported, since the tile's model counts the part of that wire inside the tile.
proc flat::tile_clock {tile} {
  lassign [across [get_pins $tile/[input FLAT_CLOCK_PIN]]] inside outside
  if {$flat::model ne ""} { lassign [list [get_pins $tile/[input FLAT_CLOCK_PIN]] {}] inside outside }
  if {![llength $inside]} { error "flat_timing: $tile/[input FLAT_CLOCK_PIN] reaches no cell inside the tile" }
  set pin ""
  foreach candidate $inside {
    set found [latency $candidate]
    if {![dict exists $found rise^]} continue
    if {$pin eq "" || [middle [dict get $found rise^]] < [middle [dict get $times rise^]]} {
      set pin $candidate
      set times $found
    }
  }
  if {$pin eq ""} { error "flat_timing: no clock reaches $tile/[input FLAT_CLOCK_PIN]" }
  set fall [expr {[dict exists $times fallv] ? [lmap time [dict get $times fallv] { ps $time }] : {none none}}]
  set outer none
  foreach other $outside {
    set before [latency $other]
    if {[dict exists $before rise^]} {
      set outer [ps [expr {[middle [dict get $times rise^]] - [middle [dict get $before rise^]]}]]
    }
  }
  emit tile_clock $tile {*}[lmap time [dict get $times rise^] { ps $time }] {*}$fall \
    [format %.3f [get_property $pin slew_max_rise]] [format %.3f [get_property $pin slew_max_fall]] $outer [name $pin]
}

proc flat::boundary {tile} {
  foreach port [get_pins $tile/*] {
    set label [lindex [split [name $port] /] end]
    if {$label eq [input FLAT_CLOCK_PIN]} continue
    if {$flat::model ne ""} {
      if {[get_property $port direction] ni {input output}} continue
      lassign [list [list $port] {}] inside outside
    } else {
      lassign [across $port] inside outside
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      foreach pin $inside {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
          emit constant $tile $label $value
          continue
        }
        # A scan input is launched by the previous tile's lock-up latch at the falling edge, so every
        # launching edge is kept.
        foreach side {max min} check {setup hold} {
          dict for {key required} [times $pin $side 0 required] {
            lassign $key rf edge
            set slew [get_property $pin slew_${side}_$rf]
            emit in $tile $label $rf $check [ps $required] [format %.3f $slew] [name $pin] $edge
          }
        }
      }
      foreach pin $inside { foreach other $outside { emit gap $tile $label [gap $other $pin] } }
    } elseif {$direction eq "output"} {
      foreach pin $inside {
        set load [net_load $pin]
        foreach side {max min} {
          dict for {key arrival} [times $pin $side 0 arrival] {
            lassign $key rf edge
            emit out $tile $label $rf $side $edge [ps [expr {$arrival - [dict get $flat::edges $edge]}]] \
              $load [name $pin]
          }
        }
        foreach other $outside { emit gap $tile $label [gap $pin $other] }
      }
    }
  }
}

# The net's whole capacitance at the pin (fF), for the reader: the timer drives an effective capacitance
# below it over a long wire.
proc flat::net_load {pin} {
  format %.4f [expr {[[$pin net] capacitance [sta::cmd_scene] max] * 1e15}]
}

# The clock transition that a register acts on, from its clock-to-output arc, once for each cell.
proc flat::active_edge {pin} {
  variable active
  set cell [get_property [$pin instance] ref_name]
  if {[info exists active($cell)]} { return $active($cell) }
  set active($cell) rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} { set active($cell) [[lindex [$edge timing_arcs] 0] from_edge_name] }
  }
  $edges finish
  return $active($cell)
}

proc flat::gap {from to} {
  set early [times $from max 0 arrival]
  set late [times $to max 0 arrival]
  set gap none
  dict for {key time} $late {
    if {[dict exists $early $key]} { set gap [ps [expr {$time - [dict get $early $key]}]]; break }
  }
  return $gap
}

if {[flat::optional FLAT_BOUNDARY] eq "1"} {
  flat::emit period [flat::ps $flat::period]
  set flat::root [sta::get_port_pin [get_ports [flat::input FLAT_CLOCK]]]
  flat::emit root [flat::ps [flat::middle [dict get [flat::latency $flat::root] rise^]]]
  foreach flat::pin [all_registers -edge_triggered -clock_pins] {
    set flat::instance [$flat::pin instance]
    if {[get_property $flat::instance is_memory] || [get_property $flat::instance is_macro]} {
      flat::emit macro_clock [flat::name $flat::pin]
      continue
    }
    set flat::times [flat::latency $flat::pin]
    if {![dict size $flat::times]} continue
    set flat::acting [flat::active_edge $flat::pin]
    set flat::key [lsearch -inline -glob [lsort [dict keys $flat::times]] $flat::acting*]
    if {$flat::key eq ""} { error "flat_timing: no $flat::acting edge of the clock reaches [flat::name $flat::pin]" }
    flat::emit flop [flat::name $flat::pin] $flat::key [flat::ps [flat::middle [dict get $flat::times $flat::key]]]
  }
  foreach flat::tile $flat::tiles {
    flat::tile_clock $flat::tile
    flat::boundary $flat::tile
  }
}

flat::emit end
close $flat::out
file rename -force $flat::facts.tmp $flat::facts
