# RESETS
# The mode's file sets core_outside and reg_outside before it sources this file. Each reset is asserted
# at any time and released on an edge of its own clock. The chip releases core_rst_n from one core_clk
# register to every slice, so that all of them leave reset on the same edge, and reg_rst_n from a
# reg_clk register of the host. The release takes the budget of the other inputs of its clock, sync_in's
# for core_rst_n and the register port's for reg_rst_n, and is checked for recovery and removal at the
# clear and set pins of that clock's synchronizer.
set_input_delay {*}$core_outside -max 312.5 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 2250 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]

# The release also reaches the other clock's ready synchronizer, whose first stage it frees. That stage
# samples a flag of another clock anyway, so a release near its edge only adds to what the synchronizer
# resolves, and the stages after it give the logic a settled value. The path has no hold check and is
# bounded by one period of the slower clock after the release's budget, which leaves the release's own
# recovery check the tighter one.
set_max_delay -ignore_clock_latency -rise_from [get_ports core_rst_n] -to [get_clocks reg_clk] [expr {312.5 + $reg_period}]
set_max_delay -ignore_clock_latency -rise_from [get_ports reg_rst_n] -to [get_clocks core_clk] [expr {2250 + $reg_period}]

# The assertion is asynchronous. It passes the synchronizers' clear and set pins at once and reaches
# registers that sample it as the first stage of a synchronizer, never logic or an output, so its paths
# need no edge of their own. The reset-domain check proves that on each level's final netlist. They are
# bounded by two periods of the receiving clock after the reset's budget, well inside the reset's minimum
# length, and have no hold check.
set resets [get_ports {core_rst_n reg_rst_n}]
set_max_delay -fall_from $resets -to [get_clocks core_clk] [expr {312.5 + 2 * $core_period}]
set_max_delay -fall_from $resets -to [get_clocks reg_clk] [expr {2250 + 2 * $reg_period}]
set_false_path -hold -fall_from $resets
