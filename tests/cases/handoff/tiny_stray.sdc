set period 1000
source constraints/tiny_clocks.sdc
