# Top power grid

source [file dirname [info script]]/common.tcl

# Join every supply pin to its net, the partitions' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the bump mesh
# The bumps sit on a 50 um pitch with VDD and VSS alternating by column, so each net's M9
# strap runs under every other bump column. M8 carries both nets in pairs four times per
# bump row pitch, each pair's VDD strap on a bump row or between two, so that no M7 strap
# runs more than 6.25 um to an M8 strap of its net.
set column_spacing [expr { $bump_pitch - 1.6 }]
set row_pitch [expr { $bump_pitch / 4 }]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch $row_pitch -offset $row_pitch -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $column_spacing -pitch [expr { 2 * $bump_pitch }] -offset [expr { $bump_pitch / 2 }]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper vias
# The default via arrays between M6 and M7, and between M8 and M9, break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions take their supply from M7 onto their M6 pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells eu_partition -halo $partition_halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAM supply bars meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check the grid
check_supplies
foreach net { VDD VSS } {
  check_power_grid -net $net
}
check_macros

save_stage
