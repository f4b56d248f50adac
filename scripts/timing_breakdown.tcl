# SESSION
# One level's routed netlist with its sign-off parasitics at SS, timed with the constraints named in
# BREAKDOWN_SDC. Every setup path to an end whose slack is under BREAKDOWN_SLACK_MAX (ps) is written as
# JSON for timing_breakdown.py, with the slack of every end for the histogram.
proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "timing_breakdown: $name is not set" }
  return $::env($name)
}
proc readable {path} {
  if {![file readable $path]} { error "timing_breakdown: cannot read $path" }
  return $path
}

catch {suppress_msg 1212}
foreach lib [input BREAKDOWN_LIBS] { read_liberty [readable $lib] }
foreach netlist [input BREAKDOWN_NETLISTS] { read_verilog [readable $netlist] }
link_design [input BREAKDOWN_TOP]
read_spef [readable [input BREAKDOWN_SPEF]]
cd [input BREAKDOWN_ROOT]
set ::clock_tree_built 1
read_sdc [readable [input BREAKDOWN_SDC]]
set_propagated_clock [all_clocks]

set out [input BREAKDOWN_OUT]
file mkdir $out
report_checks -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max [input BREAKDOWN_SLACK_MAX] \
  -fields {fanout} -format json > $out/paths.json

# Every end's worst setup slack, for the histogram.
set ends [open $out/ends.tsv w]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 1e29} { puts $ends "[get_full_name $pin]\t[format %.2f $slack]" }
}
close $ends
report_worst_slack -max
report_tns
