# Picture of a placed level

set level $::env(LEVEL)
set views [file dirname [file dirname $::env(DEF)]]

# Read the kit and any hardened block
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lef [glob -nocomplain $views/*/abstract/*.lef] {
  if { [file rootname [file tail $lef]] ne $level } { read_lef $lef }
}
read_def $::env(DEF)

# Draw cells, macros, pins and clock wires without the grid or signal wires
save_image -resolution [expr { [info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.2 }] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
puts "wrote $::env(IMAGE)"
