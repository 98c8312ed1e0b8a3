# Ibar-SplitSeq constraints, shift mode

source [file join [file dirname [info script]] splitseq_clocks.sdc]

# Hold test_mode high, so that the clock muxes pass the group clocks
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that the ring passes one test_clk pulse to one group at a time
set_case_analysis 1 [get_ports scan_en]

# Group clocks
# The ring opens one group clock gate for each test_clk cycle, in the order eu3, eu2, eu1, eu0, top. Each gate
# thus gives a 2 ns pulse every 20 ns, on its own test_clk edge, and a downstream group always captures before
# its upstream group launches.
create_generated_clock -name shift_clk_eu3 -source [get_ports test_clk] -edges {1 2 11} \
  [get_pins u_test_control.u_eu3_gate.u_cell/GCLK]
create_generated_clock -name shift_clk_eu2 -source [get_ports test_clk] -edges {3 4 13} \
  [get_pins u_test_control.u_eu2_gate.u_cell/GCLK]
create_generated_clock -name shift_clk_eu1 -source [get_ports test_clk] -edges {5 6 15} \
  [get_pins u_test_control.u_eu1_gate.u_cell/GCLK]
create_generated_clock -name shift_clk_eu0 -source [get_ports test_clk] -edges {7 8 17} \
  [get_pins u_test_control.u_eu0_gate.u_cell/GCLK]
create_generated_clock -name shift_clk_top -source [get_ports test_clk] -edges {9 10 19} \
  [get_pins u_test_control.u_top_gate.u_cell/GCLK]

# The tester drives and strobes every port in the test_clk cycle.
set core_clock test_clk
set apb_clock test_clk
set scan_clock test_clk
set scan_budget 1600
source [file join [file dirname [info script]] splitseq_common.sdc]
