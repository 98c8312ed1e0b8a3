# Ibar-SplitSeq constraints, capture mode

source [file join [file dirname [info script]] splitseq_clocks.sdc]

# Hold test_mode high, so that the clock muxes pass the group clocks
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en low, so that all five group clocks pulse on every test_clk edge
set_case_analysis 0 [get_ports scan_en]

# The tester drives and strobes every port in the test_clk cycle.
set core_clock test_clk
set apb_clock test_clk
set scan_clock test_clk
set scan_budget 1600
source [file join [file dirname [info script]] splitseq_common.sdc]
