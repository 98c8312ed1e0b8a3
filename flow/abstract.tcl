# Partition abstract

source [file dirname [info script]]/common.tcl

set views $level_dir/abstract
file mkdir $views

# Time the placed block with placement wires
estimate_parasitics -placement

# Timing view of this corner
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "wrote $views/${level}_$corner.lib"

# Physical view, once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "wrote $views/$level.lef"
}
