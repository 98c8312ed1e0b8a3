# Partition constraints for synthesis and placement

# Clock
create_clock -name clk -period 1176 [get_ports clk]

# scan_en stays free here, so that placement repairs hold on the shift paths too.
# Its buffer tree reaches every scan flip-flop, and the only setup check that it
# meets at sign-off is against the 20 ns shift clock, so the flow gives the scan
# ports a short budget on clk that leaves the tree most of the cycle.
set port_clock clk
set scan_budget 400
source [file join [file dirname [info script]] eu_partition_drivers.sdc]
source [file join [file dirname [info script]] eu_partition_common.sdc]

# Scan data ports
# The short budget is for the scan_en tree alone. A chain's first flop takes scan_in and its last
# drives scan_out in every mode, and the functional and capture constraints give both 800 ps, so
# the flow does too.
set_input_delay {*}$boundary -max 800 [get_ports scan_in*]
set_output_delay {*}$boundary -max 800 [get_ports scan_out*]

# ALU issue ready
# The top passes alu<n>_issue_ready to this pin through its port buffer alone, and clocks the partition's
# registers later than its own at the fast corner, where the port's 0 ps minimum counts from the top's
# registers. Hold on that branch is mended here, where the branches that take it to the operand FIFO
# have setup room, rather than at the top, where the one branch into the pin has almost none.
set_input_delay {*}$boundary -min -30 [get_ports alu_issue_ready]
