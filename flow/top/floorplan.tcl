source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Rounds a length in dbu up to a whole number of steps.
proc snap_up {value step} {
  expr {int(ceil(double($value) / $step)) * $step}
}

# SCAN FLOPS
# The flip-flops become scan flops first, so that the column is sized for the scan netlist.
source flow/common/scan_swap.tcl

# MACROS BY MASTER
set srams $::env(SRAMS)
set tiles {}
set sram {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $::env(TILE)} {
    if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
      error "floorplan: tile instance [$inst getName] is not named u_tile_N"
    }
    dict set tiles $index $inst
  } elseif {$name in $srams} {
    dict set sram $name $inst
  }
}
if {[dict size $tiles] != 12} {
  error "floorplan: [dict size $tiles] tiles, expected 12"
}
foreach name $srams {
  if {![dict exists $sram $name]} {
    error "floorplan: no instance of $name"
  }
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set lower_row [lmap index {0 1 2 3 4 5} { dict get $tiles $index }]
set upper_row [lmap index {11 10 9 8 7 6} { dict get $tiles $index }]

# AREAS
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
}
set sram_area 0.0
foreach name $srams {
  set master [[dict get $sram $name] getMaster]
  set sram_area [expr {$sram_area + double([$master getWidth]) * [$master getHeight]}]
}

# TRACK ALIGNMENT
# Pins whose centre lies on no track of their layer, among the pins that run in the given direction.
proc off_track_pins {insts direction} {
  set count 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      if {[$layer getDirection] ne $direction} continue
      set box [$iterm getBBox]
      set grid [$::block findTrackGrid $layer]
      if {$direction eq "VERTICAL"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set patterns [lmap i [lsearch -all [lrepeat [$grid getNumGridPatternsX] x] x] { $grid getGridPatternX $i }]
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set patterns [lmap i [lsearch -all [lrepeat [$grid getNumGridPatternsY] y] y] { $grid getGridPatternY $i }]
      }
      set found 0
      foreach pattern $patterns {
        lassign $pattern origin tracks step
        if {$centre >= $origin && ($centre - $origin) % $step == 0} {
          set found 1
        }
      }
      if {!$found} {
        incr count
      }
    }
  }
  return $count
}

# Abuts the instances west to east from (x, y) on the placement grid, then moves them east by whole sites
# and north (or south) by whole rows until their pins lie on tracks. Returns the lower left corner taken.
proc place_on_tracks {insts orient x y {north 1}} {
  set width [[[lindex $insts 0] getMaster] getWidth]
  set x [snap_up $x $::site_width]
  set y [expr {$north ? [snap_up $y $::row_height] : ($y / $::row_height) * $::row_height}]
  set step_y [expr {$north ? $::row_height : -$::row_height}]
  foreach direction {VERTICAL HORIZONTAL} {
    for {set try 0} {$try < 64} {incr try} {
      set at_x [expr {$direction eq "VERTICAL" ? $x + $try * $::site_width : $x}]
      set at_y [expr {$direction eq "HORIZONTAL" ? $y + $try * $step_y : $y}]
      set left $at_x
      foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $left $at_y
        set left [expr {$left + $width}]
      }
      set off [off_track_pins $insts $direction]
      if {$try == 0 || $off < $least} {
        set least $off
        set best [list $at_x $at_y]
      }
      if {$off == 0} break
    }
    if {$least > 0} {
      utl::warn FLW 1 "$least pins of the [llength $insts] instances from [[lindex $insts 0] getName] lie off the tracks"
    }
    lassign $best x y
  }
  set left $x
  foreach inst $insts {
    $inst setLocation $left $y
    set left [expr {$left + $width}]
  }
  return [list $x $y]
}

# A first die with room to spare gives the tracks to align against. Both dice start at the origin, so the
# final one has the same tracks.
set provisional [expr {4 * 6 * $tile_width}]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 [um $provisional] [um $provisional]] \
  -core_area [list 0 0 [um $provisional] [um $provisional]]
source $::env(TRACKS_SCRIPT)

# TILE ROWS
# The lower row is mirrored about the x axis and the upper row about the y axis, so both face their south
# edges, with clock, reset, scan and tile index pins, into the middle channel, which is at most 10 um.
set channel_limit [dbu 10.0]
lassign [place_on_tracks $lower_row MX 0 0] lower_x lower_y
set upper_limit [expr {$lower_y + $tile_height + $channel_limit}]
lassign [place_on_tracks $upper_row MY 0 $upper_limit 0] upper_x upper_y
set core_top [expr {$upper_y + $tile_height}]

# COLUMN
# The top's cells and SRAMs fill the column west of the tiles to the planned utilization.
set column_utilization 0.62
set column_width [snap_up [expr {($cell_area + $sram_area) / $column_utilization / $core_top}] $site_width]

# A later speed grade is a drop-in for the first, so it takes the column that COLUMN_WIDTH gives (um).
if {[info exists ::env(COLUMN_WIDTH)] && [string trim $::env(COLUMN_WIDTH)] ne ""} {
  set column_width [snap_up [dbu $::env(COLUMN_WIDTH)] $site_width]
}
lassign [place_on_tracks $lower_row MX $column_width $lower_y] lower_x lower_y
lassign [place_on_tracks $upper_row MY $column_width $upper_y 0] upper_x upper_y
set column_east [expr {min($lower_x, $upper_x)}]
set array_east [snap_up [expr {max($lower_x, $upper_x) + 6 * $tile_width}] $site_width]

# EAST STRIP
# The row turn runs up the strip on M5, one wire for each chain output, at about 70% of the tracks.
set turn_wires 0
foreach mterm [$tile_master getMTerms] {
  if {[string match chain_*_out* [$mterm getName]]} {
    incr turn_wires
  }
}
set m5_pitch [[$tech findLayer M5] getPitch]
set strip_width [snap_up [expr {max([dbu 5.0], $turn_wires * $m5_pitch / 0.7)}] $site_width]
set die_east [expr {$array_east + $strip_width}]

# OUTLINE
# The core ends at the tile array, so the strip gets no rows and no cells.
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 [um $die_east] [um $core_top]] \
  -core_area [list 0 0 [um $array_east] [um $core_top]]
source $::env(TRACKS_SCRIPT)

# RESERVED M7 TRACKS
# One M7 track in three is kept for the other slices' buses over the whole outline, so the top's signals
# and grid get only the other two as tracks. The power grid stage adds routing obstructions on the
# reserved ones.
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_pitch
lassign [$m7_grid getGridPatternY 0] m7_y_origin m7_y_count m7_y_pitch
odb::dbTrackGrid_destroy $m7_grid
foreach free {1 2} {
  make_tracks M7 -x_offset [um [expr {$m7_origin + $free * $m7_pitch}]] -x_pitch [um [expr {3 * $m7_pitch}]] \
    -y_offset [um $m7_y_origin] -y_pitch [um $m7_y_pitch]
}

# SRAM STACK
# Segment queue, efficiency table and tone mirror stand on the west edge in that order from the south,
# mirrored so that their M4 pins face the logic, 2 um apart, with a halo for pin access and hold buffers.
set sram_gap [dbu 2.0]
set sram_halo [dbu 2.0]
set bottom 0
foreach name $srams {
  set inst [dict get $sram $name]
  lassign [place_on_tracks [list $inst] MY 0 $bottom] x y
  odb::dbBox_create $inst $sram_halo $sram_halo $sram_halo $sram_halo
  set bottom [expr {$y + [[$inst getMaster] getHeight] + $sram_gap}]
}
if {$bottom - $sram_gap > $core_top} {
  error "floorplan: the SRAM stack is taller than the die"
}

foreach inst [concat $lower_row $upper_row [dict values $sram]] {
  set box [$inst getBBox]
  place_macro -macro_name [$inst getName] -location [list [um [$box xMin]] [um [$box yMin]]] \
    -orientation [$inst getOrient] -exact
}

# TILE HALOS
# Rows stop two rows short of a tile, so that their rails keep clear of its obstructions.
set tile_halo [expr {2 * $row_height}]
dict for {index inst} $tiles {
  odb::dbBox_create $inst $tile_halo $tile_halo $tile_halo $tile_halo
}

# ROWS AND TAPS
# ASAP7 wants a tap within 30 um of every cell, on both of its wells.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x 0 -halo_width_y 0

# BLOCKAGES
# The channel takes clock buffers, ties and repeaters only, so the placer's logic is kept out of it. The
# tiles and the rows under the lower one, if the tracks moved it up, are closed.
set channel_bottom [expr {$lower_y + $tile_height}]
set channel_top $upper_y
create_blockage -region [list [um $column_east] [um $channel_bottom] [um $array_east] [um $channel_top]] -soft
create_blockage -region [list [um $lower_x] 0 [um [expr {$lower_x + 6 * $tile_width}]] [um $channel_bottom]]
create_blockage -region [list [um $upper_x] [um $upper_y] [um [expr {$upper_x + 6 * $tile_width}]] [um $core_top]]

# PINS
# Every port is on the west edge, on M6, since the SRAMs beside most of it leave only M5 and above free. The
# pins stand on every second M6 track that the column's M6 straps leave free: core_clk at the height of the
# middle channel, where its tree runs east, the register port and sync_in beside the lower row's chain
# inputs, where the sequencer is, and the sample output and scan ports beside the upper row's chain
# outputs, where the output stage is.
source flow/top/grid.tcl
set m6 [$tech findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] m6_origin m6_count m6_pitch
set pin_step [expr {2 * $m6_pitch}]
set pin_size [list [um $pin_step] [um [$m6 getWidth]]]

proc on_m6_track {y} {
  expr {$::m6_origin + round(double($y - $::m6_origin) / $::m6_pitch) * $::m6_pitch}
}

# Whether a pin centred at y keeps the layer's spacing to the VDD and VSS straps of every pitch.
proc clear_of_straps {y} {
  set pitch [dbu $::m6_strap_pitch]
  set reach [expr {[dbu $::m6_strap_width] / 2 + [$::m6 getSpacing] + [$::m6 getWidth] / 2}]
  set first [dbu $::m6_strap_offset]
  set second [dbu [expr {$::m6_strap_offset + $::m6_strap_width + $::m6_strap_spacing}]]
  foreach centre [list $first $second] {
    set distance [expr {($y - $centre) % $pitch}]
    if {$distance < $reach || $pitch - $distance < $reach} {
      return 0
    }
  }
  return 1
}

proc bits {bus} {
  lsort -dictionary [lmap port [get_ports ${bus}*] { get_full_name $port }]
}

proc pin_centre {inst pattern} {
  set total 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      incr total [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  expr {$total / $count}
}

# Places the ports in ascending order on the free places nearest to y, one every pin_step.
proc place_pin_stack {ports y} {
  set centre [on_m6_track $y]
  set places {}
  for {set step 0} {[llength $places] < [llength $ports]} {incr step} {
    set place [expr {$centre + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::pin_step}]
    if {[clear_of_straps $place]} {
      lappend places $place
    }
  }
  foreach port $ports place [lsort -integer $places] {
    place_pin -pin_name $port -layer M6 -location [list [um [expr {$::pin_step / 2}]] [um $place]] -pin_size $::pin_size
  }
}

set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
place_pin_stack {core_clk core_rst_n} $channel_middle
place_pin_stack [concat sync_in reg_clk reg_rst_n reg_req reg_we reg_ack [bits reg_addr] [bits reg_wdata] \
  [bits reg_rdata]] [pin_centre [dict get $tiles 0] chain_*_in*]
place_pin_stack [concat dac_valid [bits dac_sample] scan_en test_mode [bits scan_in] [bits scan_out]] \
  [pin_centre [dict get $tiles 11] chain_*_out*]

# SUMMARY
set column_area [expr {double($column_east) * $core_top}]
puts [format "floorplan: %d cells, %.1f um2 with scan, SRAMs %.1f um2" $cells [expr {$cell_area / $dbu / $dbu}] \
  [expr {$sram_area / $dbu / $dbu}]]
puts [format "floorplan: die %.3f x %.3f um, column %.3f um wide at %.1f%%, channel %.3f um, east strip %.3f um" \
  [um $die_east] [um $core_top] [um $column_east] [expr {100 * ($cell_area + $sram_area) / $column_area}] \
  [um [expr {$channel_top - $channel_bottom}]] [um $strip_width]]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
