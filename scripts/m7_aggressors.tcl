# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# VIA RESISTANCE
# As in the flow's extraction: the technology LEF gives the cut layers no resistance, so each via's comes
# from the platform's RC script (in kohm).
set file [open $::env(RC_SCRIPT)]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} { error "m7_aggressors: no cut layer $name in the technology" }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $file
if {!$vias} { error "m7_aggressors: $::env(RC_SCRIPT) gives no via resistance" }

# NETLIST
# Written before any wire is added, without the cells that have no signal pin, as sign-off writes its own.
if {[info exists ::env(OUT_NETLIST)] && $::env(OUT_NETLIST) ne ""} {
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical $::env(OUT_NETLIST)
}

# RESERVED TRACKS
# One minimum-width M7 wire over the whole die height on every reserved track, each a signal net of its
# own. The extractor warns of a net whose wire starts at no terminal (RCX-0114), so every net gets a
# block pin under the wire's south end.
set reserved [expr {[info exists ::env(RESERVED_M7)] ? $::env(RESERVED_M7) : ""}]
set prefix [expr {[info exists ::env(RESERVED_PREFIX)] ? $::env(RESERVED_PREFIX) : "reserved_m7_"}]

# Tracks left empty, as indices and ranges (3 5-9).
set skipped {}
foreach span [expr {[info exists ::env(RESERVED_SKIP)] ? $::env(RESERVED_SKIP) : ""}] {
  if {![regexp {^(\d+)(?:-(\d+))?$} $span -> low high]} { error "m7_aggressors: cannot read $span in RESERVED_SKIP" }
  if {$high eq ""} { set high $low }
  for {set index $low} {$index <= $high} {incr index} { dict set skipped $index 1 }
}
if {[llength $reserved]} {
  if {[llength $reserved] != 2} { error "m7_aggressors: RESERVED_M7 must be origin and pitch in um" }
  lassign $reserved origin pitch
  set layer [$tech findLayer M7]
  set units [$tech getDbUnitsPerMicron]
  set width [$layer getWidth]
  set half [expr {$width / 2}]
  set die [$block getDieArea]
  set first [expr {int(ceil(([$die xMin] - $origin * $units) / ($pitch * $units) - 1e-9))}]
  set last [expr {int(floor(([$die xMax] - $origin * $units) / ($pitch * $units) + 1e-9))}]
  set tracks [open $::env(OUT_TRACKS) w]
  puts $tracks "net\tx_um\twidth_um\ty0_um\ty1_um"
  set drawn 0
  for {set index $first} {$index <= $last} {incr index} {
    if {[dict exists $skipped $index]} continue
    incr drawn
    set x [expr {round(($origin + $index * $pitch) * $units)}]
    set name $prefix$index
    if {[$block findNet $name] ne "NULL"} { error "m7_aggressors: the layout already holds a net $name" }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL

    set pin [odb::dbBTerm_create $net $name]
    $pin setIoType INPUT
    set shape [odb::dbBPin_create $pin]
    odb::dbBox_create $shape $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + $width}]
    $shape setPlacementStatus FIRM

    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {[$die yMin] + $half}]
    $encoder addBTerm $pin
    $encoder addPoint $x [expr {[$die yMax] - $half}]
    $encoder end
    puts $tracks [format "%s\t%.4f\t%.4f\t%.4f\t%.4f" $name [expr {double($x) / $units}] [expr {double($width) / $units}] \
      [expr {double([$die yMin]) / $units}] [expr {double([$die yMax]) / $units}]]
  }
  close $tracks
  puts "m7_aggressors: $drawn reserved M7 wires of [expr {double($width) / $units}] um,\
    x = $origin + $pitch i um, i = $first to $last less [dict size $skipped] left empty,\
    y [expr {double([$die yMin]) / $units}] to [expr {double([$die yMax]) / $units}] um"
} else {
  puts "m7_aggressors: no reserved track drawn"
}

# EXTRACTION
# The flow's command and rules, with no option added.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
