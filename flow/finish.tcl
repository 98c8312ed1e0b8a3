# Fill, final database and timing

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

# Fill the rows
# Decap cells carry metal that can break spacing to the wires around them, so the routed
# rows get plain fillers only.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# Save the final database, DEF and netlist
# Extraction drops the router's patches, so the layout is written before it.
save_stage
set final [file rootname $::env(OUT_DB)]
write_verilog $final.v
write_verilog -include_pwr_gnd $final.pwr.v

# Extract and read the parasitics for every scene
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
foreach scene $scenes {
  read_spef -corner $scene $final.spef
}
report_parasitic_annotation

# Report timing of every mode at both corners
set reports $level_dir/reports
file mkdir $reports
report_scenes "extraction"
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 20 -format end > $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 20 -format end > $reports/final_hold_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields { slew cap fanout } >> $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -fields { slew cap fanout } >> $reports/final_hold_$scene.rpt
}
report_tns
report_tns -min
report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_flavours
report_hold_buffers
