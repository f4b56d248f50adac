# THRESHOLD-VOLTAGE RECOVERY
# Swaps cells to a higher threshold (SLVT to RVT or LVT, LVT to RVT) where the setup slack through them
# allows. The twins share footprint and pin shapes, so the wiring stays as it is. The caller sets
# recovery_setup_floor (ps): no swap may leave a path through the cell under it at the slow corner, nor a
# hold path through the cell or its drivers under the worst hold slack at the start. The stage then takes back its last swaps until the worst setup slack at the slow corner and the worst hold
# slack at the fast one are no lower than at its start. Cells named in recovery_keep (glob patterns on
# instance or master) and in recovery_keep_names (instance names as the timer writes them) stay.

proc recovery_vt {master} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} { return [list $base $vt] }
  return {}
}

proc recovery_kept {inst keep names} {
  set name [$inst getName]
  if {[dict exists $names [string map {\\ {}} $name]]} { return 1 }
  set master [[$inst getMaster] getName]
  foreach pattern $keep {
    if {[string match $pattern $name] || [string match $pattern $master]} { return 1 }
  }
  return 0
}

# Worst setup slack at the slow corner over the cell's pins, in ps.
proc recovery_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# Worst hold slack at the fast corner over the cell's pins and the drivers of its inputs, in ps. A swap
# to a higher threshold lowers the cell's input capacitance, so its drivers speed up the other loads too.
proc recovery_hold {inst_name} {
  set worst 1e9
  set pins {}
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
    lappend pins $pin
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] { lappend pins $driver }
  }
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq ""} continue
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

proc recovery_worst {} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq "SS"} { set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}] }
    if {[$scene name] eq "FF"} { set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}] }
  }
  return [list $setup $hold]
}
set db [ord::get_db]
set block [ord::get_db_block]

# CANDIDATES
lassign [recovery_worst] start_setup start_hold
puts [format "recovery: start setup %.1f ps at SS, hold %.1f ps at FF" $start_setup $start_hold]
# Standard cells with a higher-threshold twin, in order of their slack, most first. A cell that no timed
# path crosses stays as it is.
set candidates {}
set kept 0
set untimed 0
set keep_names {}
foreach name $recovery_keep_names { dict set keep_names $name 1 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set split [recovery_vt [$master getName]]
  if {$split eq "" || [lindex $split 1] eq "R"} continue
  if {[recovery_kept $inst $recovery_keep $keep_names]} { incr kept; continue }
  set slack [recovery_slack [$inst getName]]
  if {$slack >= 1e9} { incr untimed; continue }
  lappend candidates [list [$inst getName] $slack]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "recovery: [llength $candidates] candidates, $kept kept by name, $untimed on no timed path"

# SWAPS
# Each cell tries RVT, then LVT if it was SLVT, and keeps the highest threshold that holds the floor.
set order {SL L R}
set swaps {}
foreach candidate $candidates {
  lassign $candidate name slack
  if {$slack < $recovery_setup_floor} continue
  set inst [$block findInst $name]
  set start [[$inst getMaster] getName]
  lassign [recovery_vt $start] base vt
  set chosen ""
  foreach target {R L} {
    if {[lsearch $order $target] <= [lsearch $order $vt]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_$target]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    if {[recovery_slack $name] >= $recovery_setup_floor && [recovery_hold $name] >= $start_hold} { set chosen $target; break }
  }
  if {$chosen eq ""} {
    $inst swapMaster [$db findMaster $start]
    continue
  }
  lappend swaps [list $name $start]
}

# GLOBAL CHECK
# A swap also changes the load on the cell's drivers, which shortens other paths a little. Swaps are
# taken back, last first, until setup at the slow corner and hold at the fast one are back at their start.
set undone 0
lassign [recovery_worst] setup hold
while {($setup < $start_setup || $hold < $start_hold) && [llength $swaps] > 0} {
  set step [expr {min(50, [llength $swaps])}]
  foreach swap [lrange $swaps end-[expr {$step - 1}] end] {
    lassign $swap name start
    [$block findInst $name] swapMaster [$db findMaster $start]
    incr undone
  }
  set swaps [lrange $swaps 0 end-$step]
  lassign [recovery_worst] setup hold
}
array unset recovery_counts
foreach swap $swaps {
  lassign $swap name start
  incr recovery_counts([lindex [recovery_vt $start] 1]->[lindex [recovery_vt [[[$block findInst $name] getMaster] getName]] 1])
}
foreach key [lsort [array names recovery_counts]] { puts "recovery: $key $recovery_counts($key)" }
puts [format "recovery: %d swaps kept, %d taken back, setup %.1f ps at SS, hold %.1f ps at FF" \
  [llength $swaps] $undone $setup $hold]
