source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP PLACES
# The M7 tracks left to the top come in pairs between reserved ones. A VSS and a VDD strap of the least
# width take the two tracks of one pair. The pairs repeat every 7 reserved pitches (1.344 um): these thin
# straps carry the current from M8 down to the SRAMs and the tiles, and at 14 pitches (2.688 um) with
# M8 every 10.8 um the tone mirror, at 11.2 mW in the workload, dropped 2.1% on VDD.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_free [lsort -integer [lmap i {0 1} { lindex [$m7_grid getGridPatternX $i] 0 }]]
set reserved_pitch [lindex [$m7_grid getGridPatternX 0] 2]
set m7_width [$m7 getWidth]
set m7_spacing [expr {[lindex $m7_free 1] - [lindex $m7_free 0] - $m7_width}]
set m7_pitch [expr {7 * $reserved_pitch}]

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps for the column and the channel, and the top's mesh on M7 to M9,
# whose M9 straps are the block's supply pins. The tiles obstruct M1 to M6, so the lower straps stop at
# them. The M5 pairs stand clear of the SRAMs' east edges, where their supply pins end. They come every
# 2.7 um, so that each SRAM's M4 supply pins meet a pair every few microns: at 5.4 um the tone mirror,
# 8.36 um wide, had two pairs and dropped 2.5%.
source flow/top/grid.tcl
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
  -offset $m6_strap_offset
# The M7 straps have the least width, so a V7 cut needs the strap to run on past it. They run to the
# die's edges: trimmed at the last M8 strap, they ended 4 nm past its cuts and broke V7.M7.EN.1.
add_pdn_stripe -grid core -layer M7 -width [um $m7_width] -spacing [um $m7_spacing] -pitch [um $m7_pitch] \
  -offset [um [lindex $m7_free 0]] -extend_to_boundary
# M8 pairs every 5.4 um keep the M7 straps' runs between M8 and M6 short.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's deck wants the V6 and V8 cuts further apart than pdngen puts them.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# A tile's M6 straps are its supply pins, and the M7 straps cross them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $::env(TILE) -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMS
# The SRAMs' supply pins run across them on M4, under the column's M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(SRAMS) -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# RESERVED M7 TRACKS
# A routing obstruction on each reserved track keeps the top's jogs and vias off it. It is made after the
# grid, because pdngen keeps wide-metal spacing to obstructions and drops straps on the tracks between them.
set half_width [expr {$m7_width / 2}]
set die [$block getDieArea]
set reserved [expr {[lindex $m7_free 0] - $reserved_pitch / 3}]
set obstructions 0
for {} {$reserved + $half_width <= [$die xMax]} {incr reserved $reserved_pitch} {
  odb::dbObstruction_create $block $m7 [expr {$reserved - $half_width}] [$die yMin] [expr {$reserved + $half_width}] [$die yMax]
  incr obstructions
}
puts "pdn: $obstructions reserved M7 tracks obstructed"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
