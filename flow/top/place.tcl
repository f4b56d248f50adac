source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
if {$::env(ROUTER_SETTINGS) ne ""} { source $::env(ROUTER_SETTINGS) }
set_routing_layers -signal M2-M6

# GLOBAL PLACEMENT
# The column's free area is about half full, so the target leaves room for the ties, port buffers, repair
# and the clock tree. Timing-driven placement and legalization move registers on long paths, such as the
# tiles' reset copies, into the channel through its soft blockage. A hard blockage over the same area keeps
# the netlist's cells out until they have legal places, and is then removed for the buffers and ties.
set block [ord::get_db_block]
set held {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend held [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
global_placement -timing_driven -density 0.65
detailed_placement
foreach blockage $held {
  odb::dbBlockage_destroy $blockage
}

# TIES AND PORT BUFFERS
# Each load gets its own tie cell beside it, so the tiles' index straps stay in the channel.
repair_tie_fanout
estimate_parasitics -placement
buffer_ports

# ELECTRICAL REPAIR
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUMMARY
# The column runs from the west edge to the tiles, and the channel lies between the two tile rows.
set dbu [$block getDbUnitsPerMicron]
set column_east [[$block getDieArea] xMax]
set channel_bottom 0
set channel_top [[$block getDieArea] yMax]
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] eq $::env(TILE)} {
    set column_east [expr {min($column_east, [$box xMin])}]
    if {[$inst getOrient] eq "MX"} {
      set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    } else {
      set channel_top [expr {min($channel_top, [$box yMin])}]
    }
  } elseif {[$master getName] in $::env(SRAMS)} {
    set sram_area [expr {$sram_area + [$box dx] * double([$box dy])}]
  }
}
set cell_area 0.0
set cells 0
set taps 0
set slvt 0
set channel_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [$box dx] * double([$box dy])}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top && [$box xMin] >= $column_east} {
    regsub {x[0-9p]+_ASAP7.*} $name "" kind
    dict incr channel_cells $kind
  }
}
set column_area [expr {double($column_east) * [[$block getDieArea] yMax]}]
puts [format "place: cells %d, taps %d, cell area %.1f um2, SLVT %.1f%%, column utilization %.1f%%" \
  $cells $taps [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $slvt / $cells}] \
  [expr {100.0 * ($cell_area + $sram_area) / $column_area}]]
puts "place: cells in the channel by kind: $channel_cells"

# Where placement put the units, as the mean of their cells' centres.
foreach unit {u_scheduler.u_sequencer u_scheduler.u_refresh u_scheduler u_reg_port u_reg_file u_output_stage} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count} {
    puts [format "place: %s, %d cells about (%.1f, %.1f) um" $unit $count [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
  }
}

estimate_parasitics -placement
puts [format "place: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
