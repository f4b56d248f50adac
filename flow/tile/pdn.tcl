source flow/common/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under every row, M5 straps up and M6 straps across. The M6 straps are the tile's
# supply pins, which the top joins from M7. Widths and pitches are the platform's, so the grid's vias
# are those of a stock block. V4 and V5 cuts stand 34 nm apart against a rule of 33, so no via here
# needs a cut pitch of its own.
set strap_pitch 5.4
set m5_width 0.12
set m5_spacing 0.072
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# The M5 pairs are set so that the middle of the die lies halfway between two pairs, where the south
# pins come in on M5.
set core [[ord::get_db_block] getCoreArea]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {[$die dx] / 2.0 / $dbu - [$core xMin] / double($dbu)}]
set pair [expr {2 * $m5_width + $m5_spacing}]
set m5_offset [expr {fmod($middle - $pair - ($strap_pitch - $pair) / 2.0 + 10 * $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset $m5_offset

# EDGE STRAPS
# The pairs above stop about 5 um short of each side of the core, and the rails' drop grows with the square
# of their run to a strap: at 1.6 GHz the tile's drop reached 1.09% beside its east edge. EDGE_STRAPS=1
# adds one pair just inside each side, so that no rail runs more than half a pitch to a strap.
if {[info exists ::env(EDGE_STRAPS)] && $::env(EDGE_STRAPS)} {
  set core_width [expr {[$core dx] / double($dbu)}]
  set edge_margin 0.2
  add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -offset $edge_margin \
    -pitch [expr {$core_width - $pair - 2 * $edge_margin}] -number_of_straps 2
}
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
