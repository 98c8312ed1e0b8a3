# Partition constraints for synthesis and placement

# Clock
create_clock -name clk -period 1176 [get_ports clk]

# scan_en stays free here, so that placement repairs hold on the shift paths too.
set port_clock clk
set scan_budget 800
source [file join [file dirname [info script]] eu_partition_drivers.sdc]
source [file join [file dirname [info script]] eu_partition_common.sdc]
