# Partition margins and port budgets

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival $port_clock]

# ALU pipe
# The top passes these ports straight to its north pins, so its 470 ps grow by its port buffer and wire.
set alu_inputs [get_ports {alu_issue_ready alu_result_valid alu_result_data* alu_result_be*}]
set alu_outputs [get_ports {alu_issue_valid alu_src0* alu_src1* alu_ctrl* alu_result_ready}]
set_input_delay {*}$boundary -max 510 $alu_inputs
set_input_delay {*}$boundary -min 0 $alu_inputs
set_output_delay {*}$boundary -max 540 $alu_outputs
set_output_delay {*}$boundary -min 0 $alu_outputs

# Instruction queue, send buffer and configuration
set local_inputs [get_ports {rst_n cfg_enable inst_valid inst_thread* inst_data* send_credit}]
set local_outputs [get_ports {inst_ready send_valid send_data* send_thread* send_desc* send_rreg* send_rlen* send_last}]
set_input_delay {*}$boundary -max 300 $local_inputs
set_input_delay {*}$boundary -min 0 $local_inputs
set_output_delay {*}$boundary -max 300 $local_outputs
set_output_delay {*}$boundary -min 0 $local_outputs

# Return bus, credit release, thread end and errors
# These run along the spine to the return pin register, the fetch sequencer and the APB registers.
set spine_inputs [get_ports {ret_valid ret_thread* ret_reg* ret_be* ret_data*}]
set spine_outputs [get_ports {ret_release eot_valid eot_thread* err_illegal err_unmatched}]
set_input_delay {*}$boundary -max 700 $spine_inputs
set_input_delay {*}$boundary -min 0 $spine_inputs
set_output_delay {*}$boundary -max 700 $spine_outputs
set_output_delay {*}$boundary -min 0 $spine_outputs

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$boundary -max $scan_budget $scan_inputs
set_input_delay {*}$boundary -min 0 $scan_inputs
set_output_delay {*}$boundary -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$boundary -min 0 [get_ports scan_out*]
