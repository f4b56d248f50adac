create_clock -name clk -period $period
