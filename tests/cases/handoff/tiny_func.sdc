set period 1000
source [file join [file dirname [info script]] tiny_clocks.sdc]
set_propagated_clock [get_clocks clk]
set tiny_reference [get_pins {u_flop/CLK}]
set_input_delay -clock clk -reference_pin $tiny_reference -max 500 [get_ports a]
