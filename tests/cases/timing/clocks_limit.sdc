set_max_transition -clock_path 40 [get_clocks {core_clk}]
