create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_input_delay -max 50 -clock clk [get_ports din*]
set_input_delay -min 150 -clock clk [get_ports din*]
set_output_delay 50 -clock clk [get_ports dout*]
set_load 2 [get_ports dout*]
