# Partition timing views from the routed database

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl

set views $level_dir/views
file mkdir $views

# Read the extracted parasitics of the final layout
set spef [file rootname $::env(IN_DB)].spef
if { ![file exists $spef] } { error "no parasitics for the views: $spef" }
read_spef $spef

# Timing view of this corner
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "wrote $views/${level}_$corner.lib"

# Physical view, once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "wrote $views/$level.lef"
}

# Parasitics of this corner
# The kit has one set of extraction rules, so the files of the three corners hold one extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
puts "wrote $views/${level}_$corner.spef"
