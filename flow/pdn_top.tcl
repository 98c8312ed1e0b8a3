# Top power grid

source [file dirname [info script]]/common.tcl

# Join every supply pin to its net, the partitions' included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the bump mesh
# The bumps form a 50 um grid, VDD and VSS alternating by row and by column (settings, bumps).
# Under every bump column run two M9 straps of each net, VDD on the west half of the pad and VSS
# on the east, so that a bump of either net lands on two straps of its own, and no M8 strap
# runs more than half a bump pitch to an M9 strap of its net. M8 carries both nets in pairs
# every 6.25 um at the layer's widest strap.
set m9_width 2.0
set m9_spacing 1.5
set m9_offset [expr { $bump_pitch / 2 - 1.5 * ($m9_width + $m9_spacing) }]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch -offset $m9_offset \
  -nets {VDD VDD VSS VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper vias
# The default via arrays between M6 and M7, and between M8 and M9, break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions take their supply from M7 onto their M6 pins
# The M7 straps over a partition are laid from its own origin, in pairs every 10.8 um with one
# pair on its vertical centre line, so that every copy is fed at the same points and the
# partition's own IR run, fed where these straps cross its pins, holds for all four. The
# sign-off's solver also draws each partition's current from the centre of each of its M6 pins.
set partition_box [[$block findInst u_eu0] getBBox]
set partition_width [expr { [$partition_box getDX] / double([$block getDbUnitsPerMicron]) }]
set partition_pair_offset [expr { fmod($partition_width / 2 - 0.4, 10.8) }]
define_pdn_grid -name partition -voltage_domains CORE -macro -cells eu_partition -halo $partition_halo
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch 10.8 -offset $partition_pair_offset -nets {VDD}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch 10.8 -offset [expr { $partition_pair_offset + 0.8 }] -nets {VSS}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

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
