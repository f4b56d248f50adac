# TIMING SUMMARY
# One line for each corner of the session, in ps, after the caller's label (timing_label).
foreach scene [sta::scenes] {
  set figures {}
  foreach side {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  puts [format "%s, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $::timing_label [$scene name] {*}$figures]
}
