# Ibar-SplitSeq constraints for synthesis and placement

source [file join [file dirname [info script]] splitseq_clocks.sdc]

# test_mode and scan_en stay free here, so that placement repairs hold on the shift paths too. The clock muxes
# then pass test_clk beside clk and pclk, and only one of them ever runs there.
set_clock_groups -logically_exclusive -group {clk pclk} -group test_clk

set core_clock clk
set apb_clock pclk
set scan_clock clk
set scan_budget 200
source [file join [file dirname [info script]] splitseq_common.sdc]
