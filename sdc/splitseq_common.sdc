# Ibar-SplitSeq clock relations, margins and port budgets

# Clock relations
# clk, pclk and test_clk come from unrelated sources. Their crossings stay timed by the bounds below.
set_clock_groups -asynchronous -allow_paths -group clk -group pclk -group test_clk

# Clock margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has one timing view for every corner, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
# The timing views leave out the input drivers, which would otherwise count into every arc.
if { ![info exists views_without_drivers] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]
set apb [at_mean_arrival $apb_clock]
set scan [at_mean_arrival $scan_clock]

# Instruction fill
set fill_inputs [get_ports {fill_valid fill_addr* fill_data*}]
set_input_delay {*}$core -max 530 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 530 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Thread dispatch
set dispatch_inputs [get_ports {dispatch_valid dispatch_eu* dispatch_thread* dispatch_ip*}]
set_input_delay {*}$core -max 590 $dispatch_inputs
set_input_delay {*}$core -min 0 $dispatch_inputs
set_output_delay {*}$core -max 590 [get_ports dispatch_ready]
set_output_delay {*}$core -min 0 [get_ports dispatch_ready]

# ALU pipes
set alu_inputs [get_ports {alu*_issue_ready alu*_result_valid alu*_result_data* alu*_result_be*}]
set alu_outputs [get_ports {alu*_issue_valid alu*_src0* alu*_src1* alu*_ctrl* alu*_result_ready}]
set_input_delay {*}$core -max 470 $alu_inputs
set_input_delay {*}$core -min 0 $alu_inputs
set_output_delay {*}$core -max 470 $alu_outputs
set_output_delay {*}$core -min 0 $alu_outputs

# Data port
set dp_inputs [get_ports {dp_send_ready dp_ret_valid dp_ret_eu* dp_ret_thread* dp_ret_reg* dp_ret_be* dp_ret_data*}]
set dp_outputs [get_ports {dp_send_valid dp_send_data* dp_send_eu* dp_send_thread* dp_send_desc* dp_send_rreg*
                           dp_send_rlen* dp_send_last dp_ret_ready}]
set_input_delay {*}$core -max 765 $dp_inputs
set_input_delay {*}$core -min 0 $dp_inputs
set_output_delay {*}$core -max 765 $dp_outputs
set_output_delay {*}$core -min 0 $dp_outputs

# APB, 40% of its clock
set apb_budget [expr {0.4 * [get_property [get_clocks $apb_clock] period]}]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Test ports
# A file that times test_mode as a static input sets test_mode_static first, and test_mode then gets no delay.
set scan_inputs [get_ports {scan_en scan_in*}]
if { ![info exists test_mode_static] } {
  set scan_inputs [concat $scan_inputs [get_ports test_mode]]
}
set_input_delay {*}$scan -max $scan_budget $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Resets
# Both resets are asserted without a clock and released through synchronizers. Bound each to one period of
# its own clock, and leave hold to the synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB crossings
# CTRL, STATUS and ERROR cross between clk and pclk through two-stage synchronizers. Bound every crossing to
# one period of clk, so that the bits of one register arrive within a cycle of each other, and leave hold to
# the synchronizers.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
