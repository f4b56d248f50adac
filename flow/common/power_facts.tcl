# POWER AND SLACK FACTS OF A ROUTED LEVEL
# Leakage of every cell at FF and SS, and the setup slack at SS and hold slack at FF of every endpoint, for
# scripts/power_breakdown.py. The caller loads the design at both corners with its parasitics.
set facts [open $::env(OUT_FACTS) w]
set ff ""
set ss ""
foreach scene [sta::scenes] {
  if {[$scene name] eq "FF"} { set ff $scene }
  if {[$scene name] eq "SS"} { set ss $scene }
}
if {$ff eq "" || $ss eq ""} { error "power_facts: the session needs the scenes SS and FF" }

# LEAKAGE AT FF AND SS
# One corner after the other: the timer computes a corner's power for the whole design at once.
set cells {}
foreach inst [sta::network_leaf_instances] {
  lappend cells [list $inst [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]]
}
set fast {}
foreach cell $cells { lappend fast [lindex [sta::instance_power [lindex $cell 0] $ff] 2] }
set slow {}
foreach cell $cells { lappend slow [lindex [sta::instance_power [lindex $cell 0] $ss] 2] }
foreach cell $cells leakage_fast $fast leakage_slow $slow {
  puts $facts [join [list leakage [lindex $cell 1] [lindex $cell 2] $leakage_fast $leakage_slow] \t]
}

# ENDPOINT SLACK
set count 0
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $facts [join [list endpoint [string map {\\ {}} [get_full_name $pin]] $setup $hold] \t]
  incr count
}
close $facts
puts "power_facts: $count endpoints"
