# Timing ECO on the routed database

set ::clock_tree_built 1
set ::routed_timing 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/hold_fix.tcl
source [file dirname [info script]]/hold_window.tcl

set reports $level_dir/reports
file mkdir $reports

# Time the routed layout with extracted parasitics at every scene
set spef [file rootname $::env(OUT_DB)]_in.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_routed $spef
report_scenes "detailed routing"

# Note each cell's master, place and nets
proc cell_states { } {
  set states {}
  foreach inst [$::block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } { lappend nets [$net getName] }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

# Report the nets that the router took far out of their way
# On the partition's sixth-pass layout three SRAM read nets, with their pins within 145 um of
# each other, were routed across the whole die (up to 354 um of route box), which cost 147 ps. A
# net counts when its routed box has a half perimeter over twice its pins' plus 40 um. Buffering
# them at their drivers here was tried: the rerouted nets and others went round the die again.
proc pin_box { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  return [list $xs $ys]
}

proc detoured_nets { } {
  set found {}
  foreach net [$::block getNets] {
    if { [$net getSigType] in { POWER GROUND CLOCK } } { continue }
    set wire [$net getWire]
    if { $wire eq "NULL" } { continue }
    lassign [pin_box $net] xs ys
    if { [llength $xs] < 2 } { continue }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set pins [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]
    set box [$wire getBBox]
    set route [expr { [$box dx] + [$box dy] }]
    if { $route > 2 * $pins + 40 * [$::block getDbUnitsPerMicron] } {
      lappend found [list $net $pins $route]
    }
  }
  return $found
}

set detoured [detoured_nets]
set microns [$block getDbUnitsPerMicron]
foreach entry $detoured {
  lassign $entry net pins route
  puts [format "eco: %s detoured, pins %.1f um, route box %.1f um (half perimeters)" [$net getName] \
    [expr { double($pins) / $microns }] [expr { double($route) / $microns }]]
}

# Find the scenes that miss their margins
# Hold keeps the level's margin in hand (settings, timing ECO).
set setup_margin 0
set hold_margin $eco_hold_margin
set misses 0
foreach scene $scenes {
  set setup [scene_slack $scene max]
  set hold [scene_slack $scene min]
  if { $setup ne "none" && $setup < $setup_margin } { incr misses }
  if { $hold ne "none" && $hold < $hold_margin } { incr misses }
}
puts "eco: $misses scene checks below their margins"

if { $misses > 0 } {
  set before [cell_states]

  # Hold the standing cells in place
  # Only new and resized cells move when the rows are legalized.
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Repair what remains
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  # Skip hold repair where an earlier stage mended hold on the routed layout
  # At the top, on extracted parasitics, it put in its whole cap of buffers (6,024) for 4 endpoints
  # that had no setup room, and left them as they were.
  # There the hold misses that remain are mended on their own branches (flow/hold_fix.tcl), with
  # the recovery's 4 ps more for port paths: the recovery's choices are made before its changes
  # are routed, and the top's fifth-pass layout came out of it at -13.2 ps at capture FF on the
  # return port's data registers.
  if { ![info exists ::env(ECO_HOLD_REPAIR)] || $::env(ECO_HOLD_REPAIR) } {
    # Swap the delay cells on the paths that still miss setup for their fastest twins
    # The resizer cannot remove the standing cells, which are locked. At the partition's return
    # data inputs, chains of delay cells from the repairs before routing left setup at func SS 30.6 ps
    # short with 88 ps of hold to spare at func FF (the layout of c539a21). Paths within 50 ps of a
    # miss are swapped too, before and after the hold repair, since the routing of the changes moves
    # setup by a few picoseconds.
    set late [setup_misses 50.0]
    set swapped [swap_path_cells $late max]
    puts "eco: $swapped delay cells on the paths of [llength $late] setup misses swapped to their fastest twins"
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -warn_on_max_buffer_count
    set late [setup_misses 50.0]
    set swapped [swap_path_cells $late max]
    puts "eco: $swapped delay cells on the paths of [llength $late] setup misses left swapped to their fastest twins"
  } else {
    # Delay cells on the paths that still miss setup take their fastest twins, which keeps most of
    # their hold; the hold fix with SL cells then mends what the swap and the routing left, and
    # once more after the cells on the paths of the misses that it left have been swapped too
    # (flow/hold_window.tcl).
    set late [setup_misses $setup_margin]
    set swapped [swap_path_cells $late max]
    puts "eco: $swapped delay cells on the paths of [llength $late] setup misses swapped to their fastest twins"
    set left [mend_hold_with $window_cells $hold_margin 4.0 6]
    if { [llength $left] > 0 } {
      set swapped [swap_path_cells $left min]
      puts "eco: $swapped delay cells on the paths of [llength $left] hold misses left swapped to their fastest twins"
      mend_hold_with $window_cells $hold_margin 4.0 6
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  detailed_placement

  # Strip the wires of every net whose pins changed or moved
  set after [cell_states]
  set touched {}
  dict for { name state } $after {
    if { ![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1] } {
      foreach net [lindex $state 2] { dict set touched $net 1 }
    }
  }
  dict for { name state } $before {
    if { ![dict exists $after $name] } {
      foreach net [lindex $state 2] { dict set touched $net 1 }
    }
  }
  set stripped 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net eq "NULL" } { continue }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  puts "eco: [expr { [dict size $after] - [dict size $before] }] cells added, wires of $stripped nets stripped"

  # Route the changes
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/antenna_eco.rpt]
  puts "antenna violations after the ECO: $antennas"
}

report_flavours
report_hold_buffers
check_placement -verbose
check_supplies
check_macros
save_stage
