set period 1000
create_clock -name clk -period $period [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
source tests/cases/handoff/sdc/tiny_ports.sdc
