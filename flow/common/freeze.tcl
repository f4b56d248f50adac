# Cells of a routed database that an ECO must leave where they are.
namespace eval freeze {
  variable places {}
}

# Records every placed cell and locks it, so that legalization moves only the new cells.
proc freeze::lock {block} {
  variable places
  set places {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus LOCKED }
  }
  dict size $places
}

# Unlocks the recorded cells and counts those whose place, orientation or master changed. A cell that the
# ECO removed is not counted here; the sign-off's frozen check holds it to the exceptions.
proc freeze::release {block label} {
  variable places
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $places $name]} {
      puts "$label: moved $name"
      incr moved
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  return $moved
}
