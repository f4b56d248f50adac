source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
if {$::env(ROUTER_SETTINGS) ne ""} { source $::env(ROUTER_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]
set reports $::env(REPORTS)

# ABUTTED CHAIN PINS
# The chain pins of neighbouring tiles touch at the tiles' common edge, so their nets need no routing,
# but extraction finds no wire on them and leaves the nets without parasitics. Each such net gets a
# wire on the pins' layer from one pin's centre to the other's.
set abutted 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
  lassign $iterms first second
  if {![[[$first getInst] getMaster] isBlock] || ![[[$second getInst] getMaster] isBlock]} continue
  set a [$first getBBox]
  set b [$second getBBox]
  if {[$a xMax] < [$b xMin] || [$b xMax] < [$a xMin] || [$a yMax] < [$b yMin] || [$b yMax] < [$a yMin]} continue
  set layer [[lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set y [expr {([$a yMin] + [$a yMax]) / 2}]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {([$a xMin] + [$a xMax]) / 2}] $y
  $encoder addPoint [expr {([$b xMin] + [$b xMax]) / 2}] $y
  $encoder end
  incr abutted
}
puts "route: $abutted nets between abutted tile pins wired on the pins' layer"

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing by construction.
check_antennas -report_file $reports/route_antenna.rpt
puts "route: [ant::antenna_violation_count] antenna violations (the kit has no antenna rules)"

# FLOORPLAN RULES
source flow/top/route_checks.tcl
lassign [reserved_m7_check {*}$::env(RESERVED_M7)] on near checked
puts "route: $on M7 shapes of signal and clock nets on the reserved tracks, $near closer than the spacing, of $checked M7 shapes"

set array_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE)} {
    set array_east [expr {max($array_east, [[$inst getBBox] xMax])}]
  }
}
lassign [turn_layers $array_east] nets lengths
set total [tcl::mathop::+ {*}[dict values $lengths]]
puts [format "route: %d row-turn nets, %.0f um of wire in the east strip, %.1f%% on M5, by layer: %s" $nets $total \
  [expr {100.0 * ([dict exists $lengths M5] ? [dict get $lengths M5] : 0) / $total}] \
  [dict map {layer length} $lengths { format %.0f $length }]]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -group_path_count 10 -scene SS -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -scene FF -digits 1 > $reports/route_hold.rpt
foreach scene {SS FF} {
  puts [format "route: %s worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
