source flow/common/open.tcl

# DIE SIZE
# The core holds the scan netlist at the target utilization, so each flip-flop counts at the area of
# its scan twin. The core is about twice as tall as wide. The die is snapped to the grid of the sites
# and of the pin layers' tracks: 0.432 um across (8 sites, 9 M5 tracks) and 2.16 um up (8 rows,
# 45 M4 tracks).
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
    set master [$db findMaster SDF${edge}${drive}${flavour}]
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set utilization $::env(UTILIZATION)
set core_width [expr {sqrt($cell_area / $utilization / 2.0)}]
set core_height [expr {2.0 * $core_width}]
set margin_x 0.864
set margin_y 1.08
set grid_x 0.432
set grid_y 2.16
set die_width [expr {$grid_x * ceil(($core_width + 2 * $margin_x) / $grid_x)}]
set die_height [expr {$grid_y * ceil(($core_height + 2 * $margin_y) / $grid_y)}]

# A later speed grade is a drop-in for the first, so it takes the die that DIE_SIZE gives.
if {[info exists ::env(DIE_SIZE)] && [string trim $::env(DIE_SIZE)] ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
}
puts [format "floorplan: %d cells, %d flip-flops, %.1f um2 with scan, die %.3f x %.3f um" \
  [llength [$block getInsts]] $flops $cell_area $die_width $die_height]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(TRACKS_SCRIPT)

# TAPS
# ASAP7 wants a tap within 30 um of every cell, on both of its wells.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# CHAIN PINS
# The chain runs along a horizontal spine at mid-height: sum bits around its centre, bus bits 23:0
# below and 47:24 above, every second M4 track. Each east pin has exactly its west partner's height.
set m4_offset 0.012
set m4_pitch 0.048
set pin_pitch [expr {2 * $m4_pitch}]
set pin_length 0.2
set order {}
for {set bit 0} {$bit < 24} {incr bit} { lappend order chain_bus $bit }
for {set bit 0} {$bit < 25} {incr bit} { lappend order chain_sum $bit }
for {set bit 24} {$bit < 48} {incr bit} { lappend order chain_bus $bit }
set count [expr {[llength $order] / 2}]
set middle_track [expr {round(($die_height / 2 - $m4_offset) / $m4_pitch)}]
set first_y [expr {$m4_offset + $middle_track * $m4_pitch - ($count - 1) / 2 * $pin_pitch}]
set index 0
foreach {bus bit} $order {
  set y [expr {$first_y + $index * $pin_pitch}]
  place_pin -pin_name "${bus}_in\[$bit\]" -layer M4 -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  place_pin -pin_name "${bus}_out\[$bit\]" -layer M4 -location [list [expr {$die_width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
  incr index
}

# SOUTH PINS
# core_clk sits on the M5 track nearest the centre of the south edge. The control inputs lie to its
# west and the scan pins to its east, five tracks apart, so that the group fits between two M5 straps.
set m5_offset 0.012
set m5_pitch 0.048
set south_pitch [expr {5 * $m5_pitch}]
set centre_track [expr {round(($die_width / 2 - $m5_offset) / $m5_pitch)}]
set centre_x [expr {$m5_offset + $centre_track * $m5_pitch}]
set west_side {core_rst_n scan_en test_mode tile_index[0] tile_index[1] tile_index[2] tile_index[3]}
set east_side {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
place_pin -pin_name core_clk -layer M5 -location [list $centre_x [expr {$pin_length / 2}]] \
  -pin_size [list 0.024 $pin_length]
set step 1
foreach pin $west_side {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$centre_x - $step * $south_pitch}] [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  incr step
}
set step 1
foreach pin $east_side {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$centre_x + $step * $south_pitch}] [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  incr step
}

# SCAN FLOPS
source flow/common/scan_swap.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
