# Hold buffer recovery

set ::clock_tree_built 1
set ::routed_timing 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/hold_fix.tcl

set reports $level_dir/reports
file mkdir $reports

# Hold slack kept after a removal, at every scene
# Five picoseconds over the ECO stage's hold margin cover the slew change at the driver and a
# merged net's wire.
set recover_margin 10.0
# Largest cone that is walked; a buffer with a larger one stays
set cone_limit 400

# Time the routed layout with extracted parasitics at every scene
set spef [file rootname $::env(OUT_DB)]_in.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_routed $spef
report_scenes "detailed routing"

# Hold room of each buffer: the least, over the scenes, of its hold slack less its delay
# The delay is the larger of its rising and falling earliest arrivals' step, at each scene.
proc hold_rooms { cells } {
  set rooms {}
  set delays {}
  set fastest {}
  foreach scene $::scenes {
    set_scene $scene
    foreach inst $cells {
      set name [$inst getName]
      set output [get_pins $name/Y]
      set input [get_pins $name/A]
      set slack [number [get_property $output slack_min]]
      set delay 0.0
      foreach edge { rise fall } {
        set out [number [get_property $output arrival_min_$edge]]
        set in [number [get_property $input arrival_min_$edge]]
        if { $out < 1e8 && $in < 1e8 } { set delay [expr { max($delay, $out - $in) }] }
      }
      set room [expr { $slack - $delay }]
      if { ![dict exists $rooms $name] || $room < [dict get $rooms $name] } { dict set rooms $name $room }
      if { ![dict exists $delays $name] || $delay > [dict get $delays $name] } { dict set delays $name $delay }
      if { ![dict exists $fastest $name] || $delay < [dict get $fastest $name] } { dict set fastest $name $delay }
    }
  }
  set_scene [lindex $::scenes 0]
  return [list $rooms $delays $fastest]
}

# Names of the cells in an instance's combinational cones, itself included
# The walk stops at registers, macros and ports, and gives up (an empty list) past cone_limit.
proc logic_cone { inst } {
  set seen [dict create [$inst getName] 1]
  set queue [list [list $inst forward] [list $inst backward]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] cell way
    set queue [lrange $queue 1 end]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND CLOCK } } { continue }
      if { $way eq "forward" && ![$iterm isOutputSignal] } { continue }
      if { $way eq "backward" && ![$iterm isInputSignal] } { continue }
      foreach other [$net getITerms] {
        if { $way eq "forward" && ![$other isInputSignal] } { continue }
        if { $way eq "backward" && ![$other isOutputSignal] } { continue }
        set next [$other getInst]
        set name [$next getName]
        if { [dict exists $seen $name] } { continue }
        set master [$next getMaster]
        if { [$master isBlock] || [$master isSequential] } { continue }
        dict set seen $name 1
        if { [dict size $seen] > $::cone_limit } { return {} }
        lappend queue [list $next $way]
      }
    }
  }
  return [dict keys $seen]
}

# Whether a hold buffer is the only buffer between a port and logic
# Sign-off wants a buffer between every port and the logic behind it. Setup repair may take the
# port's own buffer out and hold repair then put a hold buffer there, so removing that hold buffer
# would join the port to logic (the top's fill_valid in the closing run at 52ec3ac).
proc buffer_cell { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc guards_port { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } { continue }
    if { [llength [$net getBTerms]] == 0 } { continue }
    # The port's net: what lies on the buffer's other side must be a buffer too
    set other_side [expr { [$iterm isInputSignal] ? "output" : "input" }]
    foreach far [$inst getITerms] {
      set far_net [$far getNet]
      if { $far_net eq "NULL" || [$far_net getSigType] in { POWER GROUND } } { continue }
      if { $other_side eq "output" && ![$far isOutputSignal] } { continue }
      if { $other_side eq "input" && ![$far isInputSignal] } { continue }
      foreach next [$far_net getITerms] {
        if { [$next getInst] eq $inst } { continue }
        if { ![buffer_cell [$next getInst]] } { return 1 }
      }
    }
  }
  return 0
}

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

# Choose the buffers, the largest first
# Hold repair works on placement and global-route estimates, which read less hold slack than the
# extracted layout: on the top's second routed layout, 16,510 of 18,486 hold buffers each kept at
# least 10 ps of hold slack at every scene without their own delay, while that delay cost setup on
# the input paths that missed. A buffer goes when its slack less its delay keeps recover_margin at
# every scene. Its delay is then charged to every other hold buffer in its logic cones, so that
# buffers in series are not all taken on one margin.
set hold_buffers {}
foreach inst [$block getInsts] {
  if { [string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } { lappend hold_buffers $inst }
}
lassign [hold_rooms $hold_buffers] rooms delays fastest
set order [lsort -integer -decreasing -index 1 [lmap inst $hold_buffers {
  list $inst [expr { [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] }] }]]
set chosen {}
set too_wide 0
set guarding 0
foreach entry $order {
  set inst [lindex $entry 0]
  set name [$inst getName]
  if { [dict get $rooms $name] < $recover_margin } { continue }
  if { [guards_port $inst] } { incr guarding; continue }
  set cone [logic_cone $inst]
  if { [llength $cone] == 0 } { incr too_wide; continue }
  lappend chosen $name
  set delay [dict get $delays $name]
  foreach other $cone {
    if { [dict exists $rooms $other] } {
      dict set rooms $other [expr { [dict get $rooms $other] - $delay }]
    }
  }
}
puts "recovery: [llength $chosen] of [llength $hold_buffers] hold buffers go, $too_wide kept for cones over $cone_limit cells, $guarding kept as a port's only buffer"

# Size the kept hold buffers down where their room allows
# A smaller cell keeps its hold slack less the step in delay, and the step goes to setup. The step is
# scaled by the cells' typical delays at the fast corner, and charged to the cones like a removal.
set hold_sizes { HB1xp67 12.0 HB2xp67 19.0 HB3xp67 27.0 HB4xp67 35.0 }
set gone [dict create {*}[concat {*}[lmap name $chosen { list $name 1 }]]]
set resized {}
foreach entry $order {
  set inst [lindex $entry 0]
  set name [$inst getName]
  if { [dict exists $gone $name] } { continue }
  if { ![regexp {^(HB[1-4]xp67)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> size flavour] } { continue }
  set current [dict get $hold_sizes $size]
  set smaller ""
  dict for { other typical } $hold_sizes {
    if { $typical >= $current } { break }
    set ratio [expr { $typical / $current }]
    if { [dict get $rooms $name] + $ratio * [dict get $fastest $name] >= $recover_margin } {
      set smaller $other
      break
    }
  }
  if { $smaller eq "" } { continue }
  set cone [logic_cone $inst]
  if { [llength $cone] == 0 } { continue }
  set step [expr { (1.0 - [dict get $hold_sizes $smaller] / $current) * [dict get $delays $name] }]
  foreach other $cone {
    if { $other ne $name && [dict exists $rooms $other] } {
      dict set rooms $other [expr { [dict get $rooms $other] - $step }]
    }
  }
  lappend resized [list $inst ${smaller}_ASAP7_75t_$flavour]
}
puts "recovery: [llength $resized] kept hold buffers sized down"

set before [cell_states]
global_route -start_incremental
if { [llength $chosen] > 0 } {
  # remove_buffers with no argument would strip every buffer, the clock trees too.
  remove_buffers {*}$chosen
}
# A smaller hold buffer is narrower and keeps its origin, so it stays legal.
foreach pair $resized {
  lassign $pair inst master
  $inst swapMaster [[ord::get_db] findMaster $master]
}
if { [llength $chosen] > 0 || [llength $resized] > 0 } {
  report_scenes "recovery, changed nets unextracted"
}

# Mend the hold misses on their own branches
# The ECO stage's hold repair, on this layout's extracted parasitics, put in 6,017 buffers for 27
# endpoints and left them worse: the misses were on dp_send_ready's enable tree, whose shared nets
# feed setup-critical loads too. Each endpoint below fix_margin gets one delay cell a round
# (flow/hold_fix.tcl).
set fix_margin 7.0
# Paths from input ports keep 4 ps more. The flow times every corner in one session, and its port
# budgets count from the register whose clock arrives nearest the mean at the slow corner, while
# sign-off picks that register at each corner alone. On the fourth pass sign-off read 8.6 ps less
# hold than the flow at the return port's input registers at capture FF (-16.9 against -8.3 ps),
# and the ALU feedthroughs that the flow had mended to 7 ps missed by up to 1.4 ps.
set port_hold_margin 4.0
set mended [mend_hold $fix_margin $port_hold_margin 3]

# Legalize the new cells only
if { $mended > 0 } {
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach inst [$block getInsts] {
    if { [string match hold_fix* [$inst getName]] } { $inst setPlacementStatus PLACED }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

if { [llength $chosen] > 0 || [llength $resized] > 0 || $mended > 0 } {
  # Strip the wires of every net that lost or gained a cell, or whose cell changed
  set after [cell_states]
  set touched {}
  dict for { name state } $before {
    if { ![dict exists $after $name] } {
      foreach net [lindex $state 2] { dict set touched $net 1 }
    }
  }
  dict for { name state } $after {
    if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $state 0] } {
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
  puts "recovery: [expr { [dict size $before] - [dict size $after] + $mended }] cells removed,\
    $mended added, wires of $stripped more nets stripped"

  # Route the changes
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $reports/recovery_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/antenna_recovery.rpt]
  puts "antenna violations after the recovery: $antennas"
} else {
  global_route -end_incremental
}

report_design_area
report_flavours
report_hold_buffers
check_placement -verbose
check_supplies
save_stage
