# Repair and detailed placement

source [file dirname [info script]]/common.tcl

check_constrained
set_routing_layers -signal $min_layer-$max_layer

# Repair limits and timing at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and area
set reports $level_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields { slew cap fanout } > $reports/place_paths.rpt
report_design_area

# Count the threshold flavours
set counts { R 0 L 0 SL 0 }
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master] } {
    dict incr counts $flavour
    incr total
  }
}
dict for { flavour count } $counts {
  puts [format "cells %sVT: %d (%.1f%%)" $flavour $count [expr { 100.0 * $count / $total }]]
}

check_supplies
check_macros
save_stage
