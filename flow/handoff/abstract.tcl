source flow/common/open.tcl
set block [ord::get_db_block]

# BLOCKED LAYERS
# Every layer that the block uses is blocked over the outline, around the pins.
write_abstract_lef -bloat_occupied_layers $::env(OUT_BLOCKED_LEF)

# EXACT SHAPES
# The grid stage puts a routing obstruction on each reserved M7 track, and one over the east strip. They
# hold no metal and must not reach the abstract, so this session's copy drops them before the shapes of
# the upper layers are written. The database itself is not written back.
set dropped 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] ne "M7"} continue
  odb::dbObstruction_destroy $obstruction
  incr dropped
}
puts "handoff: $dropped M7 routing obstructions left out of the exact shapes"
write_abstract_lef -bloat_factor 0 $::env(OUT_EXACT_LEF)
