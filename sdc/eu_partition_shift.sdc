# Partition constraints, shift mode

# Clock
# Each group gets one 2 ns pulse of test_clk in every five test_clk cycles. Seen from the partition, its own
# edge comes first.
create_clock -name shift_clk -period 20000 -waveform {0 2000} [get_ports clk]

# Hold scan_en high, so that every scan flop shifts
set_case_analysis 1 [get_ports scan_en]

# The scan ports get all but the last 2 ns of the shift cycle, which eu0 needs for the tester's scan_in and
# eu3 for the tester's strobe on scan_out.
set port_clock shift_clk
set scan_budget 18000
source [file join [file dirname [info script]] eu_partition_drivers.sdc]
source [file join [file dirname [info script]] eu_partition_common.sdc]
