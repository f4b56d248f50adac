# POWER BOUND
# Power at TT of a routed level under the workload's activity of a sign-off run, as it stands and then
# with every cell that the recovery may change swapped to RVT (BOUND=rvt) or to the smallest drive of its
# function (BOUND=size), timing ignored. It bounds what such changes on the routed layout can recover.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
define_corners SS TT
foreach corner {SS TT} { foreach lib $::env(LIBS_$corner) { read_liberty -corner $corner $lib } }
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner {SS TT} { read_spef -corner $corner $::env(SPEF) }

# ACTIVITY
# The run's activity file lists each pin's transitions per second and duty, the pin after the last dot.
# The session's time unit is the picosecond.
set file [open $::env(ACTIVITY)]
set annotated 0
foreach line [split [read $file] \n] {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
  set name [string map {\\ {}} $name]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [regsub {\.([^.]*)$} $name {/\1}]]]
  if {[llength $pin] == 1} {
    set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    incr annotated
    continue
  }
  set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $port] == 1} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    incr annotated
  }
}
close $file
puts "power_bound: $annotated pins and ports annotated"

proc bound_report {label} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq "SS"} { set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}] }
  }
  set power [sta::design_power [lindex [sta::scenes] 1]]
  puts [format "power_bound: %s, %.3f mW at TT (internal %.3f, switching %.3f, leakage %.4f), setup %.1f ps at SS" \
    $label [expr {[lindex $power 3] * 1e3}] [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 1] * 1e3}] \
    [expr {[lindex $power 2] * 1e3}] $setup]
}
bound_report "as routed"

# BOUND
set db [ord::get_db]
set smallest {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)?_ASAP7_75t_(SL|L|R)$} [$master getName] -> base drive vt]} continue
    if {[string match *xp* $drive]} continue
    set key $base/$vt
    if {![dict exists $smallest $key] || [$master getWidth] < [[dict get $smallest $key] getWidth]} {
      dict set smallest $key $master
    }
  }
}
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^(clkbuf|clock_|spare_)} $name] || [regexp {^(ICG|DLL|TIE|SDF|DFF|TAP|FILL|DECAP)} [$master getName]]} continue
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)?_ASAP7_75t_(SL|L|R)$} [$master getName] -> base drive vt]} continue
  if {$::env(BOUND) eq "rvt"} {
    set target [$db findMaster [regsub {_(SL|L)$} [$master getName] _R]]
  } else {
    set target [dict get $smallest $base/$vt]
  }
  if {$target ne "NULL" && $target ne $master} {
    $inst swapMaster $target
    incr changed
  }
}
bound_report "$changed cells changed ($::env(BOUND))"
