# WORST SLACK
# At each corner, over every path, over the paths from the data inputs and over those to the outputs, where
# the port budgets count, with recovery, removal and clock gating checks on. The constraints as the timer
# holds them go beside the figures.
proc handoff_slack_report {path} {
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  write_sdc -no_timestamp -digits 6 [file rootname $path].sdc
  set out [open $path.tmp w]
  puts $out [join [list parasitics {*}[handoff_unannotated]] \t]
  foreach corner $::env(CORNERS) {
    foreach check {setup hold} side {max min} {
      foreach group {all inputs outputs} {
        set ends [find_timing_paths {*}[handoff_scope $group] -scenes $corner -path_delay $side \
          -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          puts $out [join [list slack $corner $check $group none - -] \t]
          continue
        }
        set end [lindex $ends 0]
        puts $out [join [list slack $corner $check $group [format %.4f [sta::time_sta_ui [$end slack]]] \
          [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
      }
    }
  }
  puts $out end
  close $out
  file rename -force $path.tmp $path
}

proc handoff_scope {group} {
  switch $group {
    all { return {} }
    inputs { return [list -from [all_inputs -no_clocks]] }
    outputs { return [list -to [all_outputs]] }
  }
}

# PARASITICS
# Drivers that the parasitics leave out while their net has a load: a netlist and parasitics of two
# different layouts show here. {listed loaded {first names}}
proc handoff_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set listed 0
  set loaded {}
  foreach line [split $text \n] {
    set label [string trim $line]
    if {$label eq "" || [string match "Found *" $label]} continue
    incr listed
    set pin [get_pins -quiet $label]
    if {![llength $pin] && [llength [get_ports -quiet $label]]} { set pin [sta::get_port_pin [get_ports $label]] }
    if {![llength $pin]} {
      lappend loaded $label
      continue
    }
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other eq $pin || [get_property $other is_hierarchical]} continue
      if {[get_property $other direction] eq "input" || [$other is_top_level_port]} {
        lappend loaded $label
        break
      }
    }
    $iterator finish
  }
  return [list $listed [llength $loaded] [join [lrange $loaded 0 4]]]
}
