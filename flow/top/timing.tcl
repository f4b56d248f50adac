source flow/common/open.tcl
estimate_parasitics -placement

# TIMING AT SS WITH 5% OCV, IDEAL CLOCKS
set reports $::env(REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_design_area > $reports/place_area.rpt
puts [format "timing: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# FLOORPLAN INTERFACES
# The worst setup path of each group that the floorplan sets the length of.
proc worst_path {label args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return [format "%-26s no path" $label]
  }
  set path [lindex $paths 0]
  format "%-26s %8.1f ps  %s -> %s" $label [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]
}

set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
set lines [list \
  [worst_path "reset copies to tiles" -to [get_pins u_tile_*/core_rst_n]] \
  [worst_path "chain head" -to [get_pins u_tile_0/chain_*_in*]] \
  [worst_path "row turn" -to [get_pins u_tile_6/chain_*_in*]] \
  [worst_path "chain return" -from [get_pins u_tile_11/chain_*_out*]] \
  [worst_path "out of the SRAMs" -from $srams] \
  [worst_path "into the SRAMs" -to $srams] \
  [worst_path "register port inputs" -from [get_ports {reg_req reg_we reg_addr* reg_wdata*}]] \
  [worst_path "register port outputs" -to [get_ports {reg_ack reg_rdata*}]] \
  [worst_path "sync_in" -from [get_ports sync_in]] \
  [worst_path "sample output" -to [get_ports dac_*]]]
set report [open $reports/place_interfaces.rpt w]
puts $report [join $lines \n]
close $report
