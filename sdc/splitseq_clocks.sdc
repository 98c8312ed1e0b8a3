# Ibar-SplitSeq clocks

# Core, APB and test clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name test_clk -period 4000 [get_ports test_clk]
