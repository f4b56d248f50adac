# ROUTING CHECKS OF THE TOP
# Two rules of the floorplan that the router's own check does not know: signal and clock wires keep off
# the reserved M7 tracks, and the row turn runs on M5 in the east strip. Each proc returns its figures.
# The caller has the routed design loaded.

# Rectangles {layer x1 y1 x2 y2} of a net's wires and vias, in dbu.
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $rects }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer eq "NULL"} continue
        lappend rects [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
      }
    } else {
      lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

# {shapes_on_tracks shapes_within_spacing checked_shapes}: M7 shapes of signal and clock nets that overlap
# a reserved track (x = origin + i * pitch, um), or come closer to one than the layer's spacing.
proc reserved_m7_check {origin pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [[ord::get_db_tech] findLayer M7]
  set half [expr {[$m7 getWidth] / 2}]
  set spacing [$m7 getSpacing]
  set origin [expr {round($origin * $dbu)}]
  set pitch [expr {round($pitch * $dbu)}]
  set on 0
  set near 0
  set checked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach rect [wire_rects $net] {
      lassign $rect layer x1 y1 x2 y2
      if {$layer ne "M7"} continue
      incr checked
      # Nearest reserved track to the shape.
      set middle [expr {($x1 + $x2) / 2}]
      set track [expr {$origin + round(double($middle - $origin) / $pitch) * $pitch}]
      set gap [expr {max($x1 - ($track + $half), ($track - $half) - $x2)}]
      if {$gap < 0} {
        incr on
        puts "route_checks: [$net getName] has M7 metal on the reserved track at x = [expr {double($track) / $dbu}] um"
      } elseif {$gap < $spacing} {
        incr near
      }
    }
  }
  list $on $near $checked
}

# {nets layer_lengths}: the row turn's nets and their wire length in the east strip by layer, in um.
proc turn_layers {strip_west} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach {name pattern} {u_tile_5 chain_*_out* u_tile_6 chain_*_in*} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} { lappend nets [$iterm getNet] }
    }
  }
  set nets [lsort -unique $nets]
  set lengths {}
  foreach net $nets {
    foreach rect [wire_rects $net] {
      lassign $rect layer x1 y1 x2 y2
      if {$x1 < $strip_west} continue
      dict incr lengths $layer [expr {max($x2 - $x1, $y2 - $y1)}]
    }
  }
  list [llength $nets] [dict map {layer length} $lengths { expr {double($length) / $dbu} }]
}
