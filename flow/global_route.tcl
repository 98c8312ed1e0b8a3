# Global routing

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

# Route signals on M2 to M6, and clock trunks from M4 up
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
foreach { layers share } $grt_adjustment {
  set_global_routing_layer_adjustment $layers $share
}

set reports $level_dir/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "global routing"

# Repair on the global routes
# The routes of every net that the repairs touch are updated at the end.
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -warn_on_max_buffer_count
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "repair on global routes"

# Check antennas on the global routes
# The kit has no diode cell, so a violation is repaired with metal bridges alone.
set antennas [check_antennas -report_file $reports/antenna_grt.rpt]
puts "antenna violations after global routing: $antennas"
if { $antennas > 0 } {
  repair_antennas -jumper_only -ratio_margin 10
  set antennas [check_antennas -report_file $reports/antenna_grt.rpt]
  puts "antenna violations after repair: $antennas"
}

report_tns
report_tns -min
report_design_area
report_flavours
report_hold_buffers

check_placement -verbose
check_supplies
save_stage
