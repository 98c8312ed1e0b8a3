# Netlist and estimated parasitics of a placed level

set level  $::env(LEVEL)
set def    $::env(DEF)
set prefix $::env(OUT_PREFIX)
source [file dirname [info script]]/../flow/settings_$level.tcl

# Read the kit, the hardened blocks and the layout
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)]
set libs $::env(SLOW_LIBS)
foreach name $hardened_blocks {
  lappend lefs [file dirname [file dirname $def]]/$name/abstract/$name.lef
  lappend libs [file dirname [file dirname $def]]/$name/abstract/${name}_slow.lib
}
foreach file [concat $lefs $libs [list $def]] {
  if { ![file readable $file] } { error "cannot read $file" }
}
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def
puts "read $def: [llength [[ord::get_db_block] getInsts]] instances"

# Estimate the wires as the flow does after the clock tree
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
file mkdir [file dirname $prefix]
write_verilog $prefix.v
estimate_parasitics -placement -spef_file $prefix.spef
puts "wrote $prefix.v and $prefix.spef"
