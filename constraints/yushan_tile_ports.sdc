# PORT BUDGETS
# The mode's file sets period (ps) before it sources this file.
# The chain registers of abutted tiles are timed flop to flop. The block allows 120 ps of skew and a tile
# 60 ps, so the mean clock arrivals of two neighbours may differ by 60 ps. Setup: both tiles share
# period - 20 (uncertainty) - 60 = 586.7 ps, half each, so the input and output delays are
# (period - 20 + 60) / 2 = 353.3 ps. Clock to QN of the first-Vt flop is about 70 ps at SS and the scan
# flop's setup about 30 ps, so each side keeps about 190 ps after its port buffer.
# Hold: the pair must outlast the capture hold (about 15 ps at FF) + 8 ps uncertainty + 60 ps. The
# output side guarantees 38 ps after its mean clock edge (-30 below, plus the tile's own 8 ps uncertainty),
# mostly from clock to QN (about 30 ps at FF); the input side adds hold + 30 ps of its own (-22 below).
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

# Each scan output comes from a lock-up latch that opens at the falling edge. The latch and the port
# buffer take 70 to 95 ps at SS whatever their size, and the latch is clocked with the flip-flops, so it
# gets 180 ps: an output delay of period / 2 - 180. Only scan shift uses these paths, at 100 MHz. Each
# scan input is driven by the previous tile's or the top's lock-up latch, so its data never changes
# before the falling edge; it keeps half the period like the other south inputs.
set_output_delay {*}$outside -max [expr {$period / 2 - 180}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -30 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -22 [get_ports {scan_in[*]}]
