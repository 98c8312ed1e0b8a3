# Partition constraints for its timing views

# Clock
create_clock -name clk -period 1176 [get_ports clk]

# The views leave out the input drivers, which would otherwise count into every arc.
set port_clock clk
set scan_budget 800
source [file join [file dirname [info script]] eu_partition_common.sdc]
