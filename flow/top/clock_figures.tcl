# CLOCK FIGURES
# Latency at each tile's clock pin, the tile registers' arrival (the pin's latency plus the tile's own
# insertion delay), and the spread of the top's own registers, at SS and FF. The
# caller has the design loaded at both corners, with clocks propagated; TILE_LIB_SS and TILE_LIB_FF name
# the tile's views.

# Clock latency of a pin at a corner, midway between early and late, in ps.
proc latency_of {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock figures: no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc latency {pin scene} {
  latency_of $pin core_clk $scene
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The tile's insertion delay is its Liberty view's max_clock_tree_path at core_clk, a table over the input
# slew. It is read at the slew that the pin sees, the larger of the loaded corners'.
proc tile_insertion_table {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {pin\s*\(\s*"?core_clk"?\s*\).*?max_clock_tree_path;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $text -> template values]} {
    error "clock figures: $lib gives no max_clock_tree_path at core_clk"
  }
  set values [split [string map {" " ""} $values] ,]
  if {[llength $values] == 1} { return [list {0} $values] }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\s*\(\s*TEMPLATE\s*\)[^\}]*?index_1\s*\(\s*"([^"]+)"}]
  if {![regexp $pattern $text -> index]} {
    error "clock figures: $lib has no index for template $template"
  }
  list [split [string map {" " ""} $index] ,] $values
}
set insertion_tables [dict create SS [tile_insertion_table $::env(TILE_LIB_SS)] FF [tile_insertion_table $::env(TILE_LIB_FF)]]

proc interpolate {table x} {
  lassign $table index values
  if {[llength $index] == 1 || $x <= [lindex $index 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# Insertion delay inside the tile behind one clock pin, in ps.
proc insertion {pin scene} {
  interpolate [dict get $::insertion_tables $scene] [get_property $pin slew_max_rise]
}

set tile_clock_pins [get_pins u_tile_*/core_clk]
set column_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match u_tile_* [get_full_name $pin]]} { lappend column_pins $pin }
}

# {tile pins, tile registers, column registers}: mean latencies at a corner.
proc arrivals {scene} {
  set tile [mean [lmap pin $::tile_clock_pins { latency $pin $scene }]]
  set registers [mean [lmap pin $::tile_clock_pins { expr {[latency $pin $scene] + [insertion $pin $scene]} }]]
  set column [mean [lmap pin $::column_pins { latency $pin $scene }]]
  list $tile $registers $column
}

# Writes the figures of a stage to the open report channel and prints a summary line a corner.
proc clock_figures {report stage} {
  foreach scene {SS FF} {
    set pins {}
    foreach pin $::tile_clock_pins {
      set at_pin [latency $pin $scene]
      lappend pins [list [get_full_name $pin] $at_pin [expr {$at_pin + [insertion $pin $scene]}]]
    }
    set column [lmap pin $::column_pins { latency $pin $scene }]
    puts $report "$stage, corner $scene"
    foreach item [lsort -dictionary -index 0 $pins] {
      puts $report [format "  %-20s %7.1f ps at the pin, %7.1f ps at its registers" {*}$item]
    }

    # Neighbours along the chain: u_tile_k and u_tile_k+1, the turn included.
    set by_index [lsort -integer -index 0 [lmap item $pins { regexp {u_tile_(\d+)} [lindex $item 0] -> index; list $index [lindex $item 1] }]]
    set neighbour 0.0
    foreach this [lrange $by_index 0 end-1] next [lrange $by_index 1 end] {
      set neighbour [expr {max($neighbour, abs([lindex $this 1] - [lindex $next 1]))}]
    }
    set pin_times [lmap item $pins { lindex $item 1 }]
    set register_times [lmap item $pins { lindex $item 2 }]
    set tile_low [tcl::mathfunc::min {*}$register_times]
    set tile_high [tcl::mathfunc::max {*}$register_times]
    set column_low [tcl::mathfunc::min {*}$column]
    set column_high [tcl::mathfunc::max {*}$column]
    set line [format "clocks: %s %s: tile pins %.1f to %.1f ps (neighbours within %.1f ps), tile registers %.1f to %.1f ps, column registers %.1f to %.1f ps (mean %.1f), skew across the block %.1f ps" \
      $stage $scene [tcl::mathfunc::min {*}$pin_times] [tcl::mathfunc::max {*}$pin_times] $neighbour $tile_low $tile_high \
      $column_low $column_high [mean $column] [expr {max($tile_high, $column_high) - min($tile_low, $column_low)}]]
    puts $report $line
    puts $line
    set reg_times [lmap pin [all_registers -clock reg_clk -edge_triggered -clock_pins] { latency_of $pin reg_clk $scene }]
    set line [format "clocks: %s %s: reg_clk registers %.1f to %.1f ps" $stage $scene \
      [tcl::mathfunc::min {*}$reg_times] [tcl::mathfunc::max {*}$reg_times]]
    puts $report $line
    puts $line
  }
}
