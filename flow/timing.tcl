# Timing scenes and closure figures

# Read the fast corner beside the slow one
set slow_libs $::env(SLOW_LIBS)
set fast_libs $::env(FAST_LIBS)
foreach lib $fast_libs {
  if { $lib ni $slow_libs } { read_liberty $lib }
}

# Delay cells for hold repair
# The don't-use list bars every xp67 cell, the kit's hold buffers among them. Hold repair takes
# them back in RVT and LVT, since a plain buffer gives a fraction of their delay for its area.
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
if { [llength $hold_cells] == 0 } { error "no hold buffer cells in the libraries" }

# Read one constraint file for each mode
# The flow's constraints stand for the functional mode. They leave scan_en free, so that
# shift paths are timed and repaired there too.
set sdc_dir [file dirname $::env(SDC_FILE)]
set modes [dict create func $::env(SDC_FILE)]
foreach mode { shift capture } {
  set file $sdc_dir/${level}_$mode.sdc
  if { ![file exists $file] } { error "no constraints for mode $mode: $file" }
  dict set modes $mode $file
}

# Pair every mode with both corners
# Sign-off times one corner at a time, and the port budgets count from the register nearest the
# mean clock arrival at that corner. A routed stage therefore gives each scene a mode of its own
# and reads its constraints once the parasitics are in (read_routed); other stages read each
# mode's file now and pair it with both corners.
set scenes {}
if { [info exists ::routed_timing] } {
  foreach mode [dict keys $modes] {
    foreach side { slow fast } {
      set_mode ${mode}_$side
      define_scene ${mode}_$side -mode ${mode}_$side -liberty [set ${side}_libs]
      lappend scenes ${mode}_$side
    }
  }
  set_mode func_slow
} else {
  dict for { mode file } $modes {
    set_mode $mode
    read_constraints $file
  }
  foreach mode [dict keys $modes] {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    lappend scenes ${mode}_slow ${mode}_fast
  }
  set_mode func
}

# Time a routed layout: its extracted parasitics at every scene, then each scene's constraints
# While a scene's file is read, the clock arrival helper sees that scene alone, as it does in a
# sign-off session of one corner, so that it picks the same reference register.
proc read_routed { spef } {
  if { ![info exists ::routed_timing] } { error "read_routed: the stage read its constraints already" }
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
  set every [sta::scenes]
  rename ::sta::scenes ::sta::every_scene
  try {
    foreach scene $::scenes {
      set mode [regsub {_(slow|fast)$} $scene {}]
      set object [lsearch -inline -exact -index 0 [lmap each $every { list [$each name] $each }] $scene]
      if { $object eq "" } { error "read_routed: no scene $scene" }
      proc ::sta::scenes { } [list return [list [lindex $object 1]]]
      set_mode $scene
      read_constraints [dict get $::modes $mode]
    }
  } finally {
    rename ::sta::scenes {}
    rename ::sta::every_scene ::sta::scenes
  }
  set_mode func_slow
}

# Report the worst setup and hold slack of each scene
proc report_scenes { title } {
  puts "slack after $title"
  foreach scene $::scenes {
    set setup [scene_slack $scene max]
    set hold  [scene_slack $scene min]
    puts [format "  %-14s setup %9s  hold %9s" $scene $setup $hold]
  }
}

proc scene_slack { scene side } {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $scene -format slack_only -group_path_count 1
  }
  set worst ""
  foreach { match value } [regexp -all -inline {(-?[0-9]+\.[0-9]+)} $text] {
    if { $worst eq "" || $value < $worst } { set worst $value }
  }
  if { $worst eq "" } { return "none" }
  return $worst
}

# Count the cells of each threshold flavour
# Taps, fill and decap are no logic and stay out of the count.
proc report_flavours { } {
  set counts { R 0 L 0 SL 0 }
  set total 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } { continue }
    if { [regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] } {
      dict incr counts $flavour
      incr total
    }
  }
  dict for { flavour count } $counts {
    puts [format "cells %sVT: %d (%.1f%%)" $flavour $count [expr { 100.0 * $count / $total }]]
  }
  return [expr { 100.0 * [dict get $counts SL] / $total }]
}

# Sum the area of the hold buffers against all standard cells
# Hold repair names its buffers hold<N>, and no other step does.
proc report_hold_buffers { } {
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } { continue }
    set area [expr { [$master getWidth] * [$master getHeight] }]
    set cells [expr { $cells + $area }]
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      set hold [expr { $hold + $area }]
      incr count
    }
  }
  set share [expr { 100.0 * $hold / $cells }]
  puts [format "hold buffers: %d, %.1f%% of cell area" $count $share]
  return $share
}
