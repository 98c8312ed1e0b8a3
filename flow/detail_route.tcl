# Detailed routing

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl

set reports $level_dir/reports
file mkdir $reports

# Route
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Check antennas and wiring
set antennas [check_antennas -report_file $reports/antenna_route.rpt]
puts "antenna violations after detailed routing: $antennas"
set faults [check_wiring]
puts "wiring faults: $faults"

check_supplies
save_stage
