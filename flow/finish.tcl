# Fill, final database and timing

set ::clock_tree_built 1
set ::routed_timing 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl

# Clear supply vias at SRAM pin edges
# Where an M5 strap crosses the end of an SRAM's M4 supply bar, the via's M4 stands 34 nm
# from the end of the signal wire that leaves the pin on the same track, against the
# kit's 40 nm. Each bar keeps its vias under the other straps.
set edge_band [expr { round(0.15 * [$block getDbUnitsPerMicron]) }]
set cleared 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } { continue }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } { break }
  }
  set pin_x [[$iterm getBBox] xCenter]
  if { $pin_x - [$outline xMin] < [$outline xMax] - $pin_x } {
    set edge [$outline xMin]
  } else {
    set edge [$outline xMax]
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] } { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } { continue }
        set via [$box getBlockVia]
        if { $via eq "NULL" } { set via [$box getTechVia] }
        if { [[$via getBottomLayer] getName] ne "M4" } { continue }
        if { [$box yMax] < [$outline yMin] || [$box yMin] > [$outline yMax] } { continue }
        if { [$box xMax] < $edge - $edge_band || [$box xMin] > $edge + $edge_band } { continue }
        odb::dbSBox_destroy $box
        incr cleared
      }
    }
  }
}
puts "Cleared $cleared supply vias at SRAM pin edges"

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
read_routed $final.spef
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
