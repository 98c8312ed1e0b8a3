# Timing repair after the clock tree

# Port budgets count from the mean register arrival on the built tree.
set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

check_constrained
set_routing_layers -signal $min_layer-$max_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_scenes "the clock tree"

# Buffer the ports
# Every port that switches needs a buffer of its own, and outputs come straight from registers.
# Left to choose, the step takes the fastest flavour for every port, which spends the SLVT budget.
set port_buffer BUFx4_ASAP7_75t_L
buffer_ports -buffer_cell $port_buffer

# Repair slew, capacitance and fanout
repair_design

# Repair setup at both corners
repair_timing -setup
report_scenes "setup repair"

# Repair hold at both corners, shift paths included
# SRAM inputs ask 50 ps of hold at every corner, which takes several buffers each. The cap counts
# cells, not area. At the top a cap of 20% left hold buffers at 18% of the cell area after global
# routing, where 10% had left them at 11% within 25 ps of the same hold slack, so it stays at 10%.
# A miss left at the cap stays in the database for sign-off to report.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -warn_on_max_buffer_count
report_scenes "hold repair"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and budgets
set reports $level_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_scenes "legalization"
report_tns
report_tns -min
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 20 -format end > $reports/repair_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 20 -format end > $reports/repair_hold_$scene.rpt
}
report_design_area
report_flavours
report_hold_buffers

check_supplies
check_macros
save_stage
