# Ibar-SplitSeq constraints for synthesis and placement

source [file join [file dirname [info script]] splitseq_clocks.sdc]

# test_mode and scan_en get no case analysis here, so that placement repairs hold on the shift paths too.
# The clock muxes then pass test_clk beside clk and pclk, and only one of them ever runs there.
set_clock_groups -logically_exclusive -group {clk pclk} -group test_clk

set core_clock clk
set apb_clock pclk
set scan_clock clk
set scan_budget 200
set test_mode_static 1
source [file join [file dirname [info script]] splitseq_common.sdc]

# Scan enable
# Sign-off holds scan_en constant in every mode, so no mode times it against clk. The tester changes it
# between a load and a capture in its own test_clk cycle, as the capture file times the other test ports,
# so it is timed against test_clk here too. Hold stays timed from the same delay.
set scan_enable [get_ports scan_en]
unset_input_delay -clock clk $scan_enable
set_input_delay {*}[at_mean_arrival test_clk] -max 1600 $scan_enable
set_input_delay {*}[at_mean_arrival test_clk] -min 0 $scan_enable

# Test mode
# test_mode is set before a test, with the clocks stopped, and held for the whole of it, and every
# sign-off mode holds it by case analysis. It is timed here as a static input: it gets no delay against
# the registers, which are clocked through the multiplexers that it selects, and no path starts from
# it, so the selects are not timed as data.
set_false_path -from [get_ports test_mode]
