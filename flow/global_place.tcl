# Global placement

source [file dirname [info script]]/common.tcl

check_constrained {*/SI}
check_macros

set_routing_layers -signal $min_layer-$max_layer
global_placement -timing_driven -density $place_density

# Release the placement regions
# Repair buffers join no region, and legalizing them around the regions' cells
# moved them far enough to break slew limits, so the regions end here.
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

check_supplies
save_stage
