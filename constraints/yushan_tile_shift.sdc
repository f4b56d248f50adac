set period 10000
source constraints/yushan_tile_clocks.sdc

# MODE
# Shift mode holds the scan enable high, so every scan flop loads its SI.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode is held high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
# The same split as in the functional mode, taken from the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set chain_max [expr {($period - 20 + 60) / 2}]
set chain_in [get_ports {chain_sum_in[*] chain_bus_in[*]}]
set chain_out [get_ports {chain_sum_out[*] chain_bus_out[*]}]
set_input_delay {*}$outside -max $chain_max $chain_in
set_input_delay {*}$outside -min -22 $chain_in
set_output_delay {*}$outside -max $chain_max $chain_out
set_output_delay {*}$outside -min -30 $chain_out

# Reset, strapped index and test controls come from the top, which keeps half the period for its
# register and its wires across the channel.
set south_in [get_ports {core_rst_n tile_index[*] scan_en test_mode}]
set_input_delay {*}$outside -max [expr {$period / 2}] $south_in
set_input_delay {*}$outside -min -22 $south_in

# Each scan output comes from a lock-up latch that opens at the falling edge. Allowing 80 ps for the
# latch and the port buffer gives an output delay of period / 2 - 100. The input takes the rest of the
# flop-to-flop sum above, period + 40, with 50 ps more for the top's wire between the tiles.
set_output_delay {*}$outside -max [expr {$period / 2 - 100}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {$period / 2 + 190}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -22 [get_ports {scan_in[*]}]
