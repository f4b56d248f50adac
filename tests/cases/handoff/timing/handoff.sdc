create_clock -name clk -period 666.667 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 353.333 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_first/CLK}] [get_ports {a}]
set_input_delay -22.000 -clock [get_clocks {clk}] -min -reference_pin [get_pins {u_first/CLK}] [get_ports {a}]
