source flow/common/open.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# CLOCK WIRES
# The tree's trunks are routed on M5 and up, at about 19 ohm/um against the platform's estimate of 51.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREE
# One tree from the core_clk pin at the middle of the south edge, of the first threshold's buffers like
# the flops. The clock gates sit between the tree and their registers, and the tree balances their
# branches with the free ones. The skew bound is half the tile's 60 ps, so that the registers at the
# ports stay near the mean arrival that their budgets count from.
set clock_buffers $::env(CLOCK_BUFFERS)
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers -max_skew 30
report_cts -out_file $reports/cts_tree.rpt

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# LOCK-UP LATCHES
# A lock-up latch opens half a period after the registers' edge and stays on the registers' tree when
# its scan_out path meets setup there with 15 ps to spare. Where it does not, it moves up the tree one
# level at a time, and each level puts it some 30 ps before the registers' mean, against the 33 ps
# window of the port registers.
source flow/common/clock_latency.tcl
set latch_margin 15.0
set mean [mean_clock_arrival core_clk SS]
foreach chain {0 1 2 3} {
  set latch [$block findInst scan_lockup_$chain]
  set clock_pin [$latch findITerm CLK]
  set port [get_ports "scan_out\[$chain\]"]
  set levels 0
  while {[get_property $port slack_max] < $latch_margin && $levels < 4} {
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
    $clock_pin disconnect
    $clock_pin connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    incr levels
  }
  puts [format "cts: lock-up latch %s clocked %d levels up the tree, %.1f ps before the mean at SS, scan_out\[%d\] setup slack %.1f ps" \
    [$latch getName] $levels [expr {$mean - [pin_latency [get_pins scan_lockup_$chain/CLK] SS core_clk]}] \
    $chain [get_property $port slack_max]]
}

set clock_report_corners $::env(CORNERS)
set clock_report_file $reports/cts_clock.rpt
source flow/common/clock_report.tcl
report_checks -path_delay max -group_path_count 20 -scenes SS -format end > $reports/cts_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -scenes FF -format end > $reports/cts_hold_before.rpt
set timing_label "cts: before repair"
source flow/common/timing_summary.tcl

# TIMING REPAIR
# Setup and hold at both corners. Hold keeps 10 ps in hand, since a tile's hold inside the block read
# 4 to 6 ps worse in flat timing than alone, and the chain ports are hold-critical at FF.
set hold_margin 10.0
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -group_path_count 20 -scenes SS -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -scenes FF -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
set clock_report_file $reports/cts_clock_after.rpt
source flow/common/clock_report.tcl
set timing_label "cts: after repair"
source flow/common/timing_summary.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
