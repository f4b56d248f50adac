# pin_latency PIN CORNER CLOCK: the rising-edge latency at PIN, or "" where the clock does not reach it.
proc pin_latency {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
  expr {($early + $late) / 2.0}
}
