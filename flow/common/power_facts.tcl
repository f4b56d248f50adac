# POWER AND SLACK FACTS OF A ROUTED LEVEL
# Leakage of every cell at FF, and the setup slack at SS and hold slack at FF of every endpoint, for
# scripts/power_breakdown.py. The caller loads the design at both corners with its parasitics.
set facts [open $::env(OUT_FACTS) w]
set ff ""
set ss ""
foreach scene [sta::scenes] {
  if {[$scene name] eq "FF"} { set ff $scene }
  if {[$scene name] eq "SS"} { set ss $scene }
}
if {$ff eq "" || $ss eq ""} { error "power_facts: the session needs the scenes SS and FF" }

# LEAKAGE AT FF
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $ff]
  puts $facts [join [list leakage [string map {\\ {}} [get_full_name $inst]] $cell [lindex $power 2]] \t]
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
