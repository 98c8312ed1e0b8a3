# Partition constraints, capture mode

# Clock
# The top's clock mux passes test_clk through this group's clock gate.
create_clock -name test_clk -period 4000 [get_ports clk]

# Hold scan_en low, so that every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

set port_clock test_clk
set scan_budget 800
source [file join [file dirname [info script]] eu_partition_drivers.sdc]
source [file join [file dirname [info script]] eu_partition_common.sdc]
