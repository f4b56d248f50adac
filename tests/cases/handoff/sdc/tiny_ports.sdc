# PORT BUDGETS
# The mode's file sets period (ps) before it sources this file.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half [expr {$period / 2}]
set inputs [get_ports {a d[*]}]
set_input_delay {*}$outside -max $half $inputs
set_input_delay {*}$outside -min -22 $inputs
set_output_delay {*}$outside -max [expr {$period / 3}] [get_ports y]
