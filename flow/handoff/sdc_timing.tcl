source flow/handoff/timing_session.tcl
source flow/handoff/slack_report.tcl

# HAND-OFF CONSTRAINTS
# Read alone, without the helper or the project's files. The markers bound the messages of the reading.
puts "handoff: constraints begin"
read_sdc $::env(SDC)
puts "handoff: constraints end"

handoff_slack_report $::env(OUT_TIMING)
