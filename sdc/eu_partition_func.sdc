# Partition constraints, functional mode

# Clock
create_clock -name clk -period 1176 [get_ports clk]

# Hold scan_en low, so that every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

set port_clock clk
set scan_budget 800
source [file join [file dirname [info script]] eu_partition_drivers.sdc]
source [file join [file dirname [info script]] eu_partition_common.sdc]
