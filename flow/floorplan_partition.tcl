# Partition floorplan

source [file dirname [info script]]/common.tcl

set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { double($value) / $::dbu }] }
proc snap { value step } { return [expr { round(ceil($value / $step - 1e-9)) * $step }] }

# Measure the netlist
set cell_area  0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [$master getName] eq $sram_master } { lappend srams $inst }
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
puts [format "standard cells %.1f um2, macros %.1f um2 (%d SRAMs)" $cell_area $macro_area [llength $srams]]

# Pair the SRAMs by bank
# The two halves of a bank are the macros that share the address nets.
foreach sram $srams {
  set net [[$sram findITerm addr_in\[0\]] getNet]
  dict lappend banks [$net getName] $sram
}
set pairs {}
dict for { net members } $banks {
  if { [llength $members] != 2 } {
    error "bank on $net has [llength $members] SRAMs, not 2"
  }
  lassign $members first second
  if { [string match $low_half_pattern [$second getName]] } {
    set members [list $second $first]
  }
  lappend pairs $members
}
set pairs [lsort -command { apply { { a b } {
  string compare [[lindex $a 0] getName] [[lindex $b 0] getName] } } } $pairs]
puts "bank pairs: [llength $pairs]"

# Size the core
# The row of bank pairs sets the least width, and the area at the target utilization the rest.
set row_height  0.27
set site_width  0.054
set sram_width  [um [[[lindex $srams 0] getMaster] getWidth]]
set pair_width  [expr { 2 * $sram_width + $pair_channel }]
set bank_row    [expr { [llength $pairs] * $pair_width + ([llength $pairs] - 1) * $pair_gap }]

set core_area   [expr { ($cell_area + $macro_area) / $utilization }]
set core_width  [expr { sqrt($core_area * $aspect) }]
if { $core_width < $bank_row + 2 * $macro_halo } {
  set core_width [expr { $bank_row + 2 * $macro_halo }]
}
set core_width  [snap $core_width $site_width]
set core_height [snap [expr { $core_area / $core_width }] $row_height]
set die_width   [expr { $core_width + 2 * $core_margin }]
set die_height  [expr { $core_height + 2 * $core_margin }]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr { 100 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]
source $platform/openRoad/make_tracks.tcl

# Place the bank pairs along the south edge, above the port strip
# The low half is mirrored so that both halves face the shared channel with their pins.
# The first pair moves east from the centred place until a VDD M5 strap lies its inset inside
# the halo of its channel's west edge (settings, supply straps).
set x [expr { $core_margin + ($core_width - $bank_row) / 2 }]
set strap_phase [expr { $core_margin + $m5_offset - $sram_width - $macro_halo - $channel_strap_inset }]
set x [expr { $strap_phase + ceil(($x - $strap_phase) / $m5_pitch) * $m5_pitch }]
set x [expr { round($x * 1000) / 1000.0 }]
if { abs(fmod($pair_width + $pair_gap, $m5_pitch)) > 1e-6 && abs(fmod($pair_width + $pair_gap, $m5_pitch) - $m5_pitch) > 1e-6 } {
  error "the bank pair pitch [expr { $pair_width + $pair_gap }] um is no multiple of the M5 pitch $m5_pitch um"
}
set y [expr { $core_margin + [snap $port_strip $row_height] }]
foreach pair $pairs {
  lassign $pair low high
  place_macro -macro_name [$low getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$high getName] -location [list [expr { $x + $sram_width + $pair_channel }] $y] -orientation R0
  puts [format "bank pair at x %.3f: %s (MY), %s (R0)" $x [$low getName] [$high getName]]
  set x [expr { $x + $pair_width + $pair_gap }]
}
check_macros

# Place the pins
# Each edge takes its interfaces in the order of the settings, spread evenly on the pin layer's tracks.
set layer      [$tech findLayer $pin_layer]
set pin_width  [um [$layer getWidth]]
set pin_pitch  [um [$layer getPitch]]
set track_offset 0.012
set placed {}
foreach { edge patterns y } [list north $north_pins [expr { $die_height - $pin_depth / 2 }] south $south_pins [expr { $pin_depth / 2 }]] {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $placed $name] < 0 } {
        lappend group $name
        lappend placed $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set step [expr { $die_width / ([llength $names] + 1) }]
  if { $step < $pin_pitch } { error "$edge edge: [llength $names] pins do not fit" }
  set index 0
  foreach name $names {
    incr index
    set px [expr { $track_offset + round(($index * $step - $track_offset) / $pin_pitch) * $pin_pitch }]
    place_pin -pin_name $name -layer $pin_layer -location [list $px $y] -pin_size [list $pin_width $pin_depth] \
      -force_to_die_boundary
  }
  puts [format "%s edge: %d pins, %.3f um apart" $edge [llength $names] $step]
}
set unplaced [expr { [llength [$block getBTerms]] - [llength $placed] }]
if { $unplaced > 0 } { error "$unplaced pins belong to no edge" }

# Add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_taps
save_stage
