# Settings come from the environment, so that both levels share this script:
# SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_SDC_DIRS, SYNTH_LIBS, SYNTH_LEFS, SYNTH_RC, SYNTH_DONT_USE,
# SYNTH_TIE_LOW, SYNTH_TIE_HIGH, SYNTH_THREADS, SYNTH_NETLIST, SYNTH_REPORTS and, optionally, SYNTH_STAGES
# and SYNTH_LEAK_PRICE.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  if {$default eq ""} { error "synth.tcl: $name is not set" }
  return $default
}

# LIBRARIES
set_thread_count [setting SYNTH_THREADS 1]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set_tie_cells -per_port -low [setting SYNTH_TIE_LOW] -high [setting SYNTH_TIE_HIGH]

# DESIGN
read_rtl -top [setting SYNTH_TOP] {*}[setting SYNTH_FILES]

# Registers keep the source's names, values and polarity, so that sign-off's RTL check can pair them.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# Clock gates are instantiated in the RTL only.
set_clock_gating -off

# The price of leakage steers the share of the leakiest threshold.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# CONSTRAINTS AND WIRES
foreach dir [setting SYNTH_SDC_DIRS .] { lappend sdc_dirs -read_dir $dir }
read_sdc {*}$sdc_dirs [setting SYNTH_SDC]
flow_source [setting SYNTH_RC]

# An instantiated clock gate whose enable is constant would go without this.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
puts "synth.tcl: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# BUILD
set stages [setting SYNTH_STAGES none]
if {$stages eq "none"} {
  synthesize
} else {
  synthesize -stages $stages
}

# OUTPUTS
set reports [setting SYNTH_REPORTS]
file mkdir $reports
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_estimate > $reports/synth_estimate.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
write_netlist [setting SYNTH_NETLIST]
