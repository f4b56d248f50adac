source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6

# START
# Every placed cell keeps its place. Fill comes out so that the spares find free sites, and the route
# stage puts it back.
remove_fillers
source flow/common/freeze.tcl
puts "eco_spares: [freeze::lock $block] placed cells locked"

# SPARE CELLS
global_route -start_incremental
source flow/common/spares.tcl
global_connect
detailed_placement
check_placement

set moved [freeze::release $block eco_spares]
puts "eco_spares: $moved placed cells moved or changed"
if {$moved} { error "eco_spares: placed cells moved" }

# Only the tie nets are new. The route stage that follows routes them in detail.
global_route -end_incremental
puts "eco_spares: [llength $::spare_nets] tie nets of the spares routed globally"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
