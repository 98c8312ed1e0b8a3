# Ibar-SplitSeq constraints for its timing views

source [file join [file dirname [info script]] splitseq_clocks.sdc]

# Hold test_mode low, so that the clock muxes pass clk and pclk
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so that every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Nothing reads the scan ports in this mode. They are timed against clk with a nominal 200 ps, which keeps
# the chain ends within one cycle.
set core_clock clk
set apb_clock pclk
set scan_clock clk
set scan_budget 200
set views_without_drivers 1
source [file join [file dirname [info script]] splitseq_common.sdc]

