# Floorplan and scan check

set level    $::env(LEVEL)
set failures 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}
proc pass { message } {
  puts "ok:   $message"
}
proc um { value } { return [expr { double($value) / $::dbu }] }

# Targets of the specification
set targets [dict create \
  eu_partition { utilization 0.54 chains 6 chain_ports {0 1 2 3 4 5} top_layer M6 } \
  splitseq     { chains 4 chain_ports {6 7 8 9} top_layer M7 aspect 3.5 channel 12.0 }]
if { ![dict exists $targets $level] } { error "no targets for level $level" }
set target [dict get $targets $level]

# Read the flow's settings for this level
source [file dirname [info script]]/../flow/settings_$level.tcl

# Read the kit and any hardened block
foreach file [list $::env(FLOORPLAN_DEF) $::env(DEF)] {
  if { ![file readable $file] } { error "cannot read $file" }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] { read_lef $lef }
foreach name $hardened_blocks {
  read_lef [file dirname [file dirname $::env(DEF)]]/$name/abstract/$name.lef
}
set tech [[ord::get_db] getTech]
puts "checking $level: floorplan [file tail $::env(FLOORPLAN_DEF)], placed [file tail $::env(DEF)]"

# Utilization at the floorplan
# Standard cells and macros of the synthesized netlist over the core, without taps.
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in { CORE_WELLTAP ENDCAP } } { continue }
  set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set measured [expr { $used / ([um [$core dx]] * [um [$core dy]]) }]
if { [dict exists $target utilization] } {
  set goal [dict get $target utilization]
  set text [format "utilization at the floorplan %.1f%%, target %.0f%%" [expr { 100 * $measured }] [expr { 100 * $goal }]]
  if { abs($measured - $goal) > 0.01 } { fail $text } else { pass $text }
  if { abs($utilization - $goal) > 1e-6 } {
    fail "flow setting utilization $utilization is not the target $goal"
  }
} else {
  pass [format "utilization at the floorplan %.1f%%, set by the partitions and the spine" [expr { 100 * $measured }]]
}

# Read the placed design
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(DEF)
set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
pass [format "outline %.2f x %.2f um" $width $height]

# Placement status
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { incr unplaced }
}
if { $unplaced > 0 } { fail "$unplaced instances are not placed" } else { pass "every instance is placed" }

# Macros: orientation and halo
# FinFET macros may be mirrored or turned by 180 degrees, never by 90.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
set turned 0
foreach inst $macros {
  if { [$inst getOrient] ni { R0 MX MY R180 } } {
    fail "macro [$inst getName] is placed [$inst getOrient]"
    incr turned
  }
}
if { $turned == 0 } { pass "[llength $macros] macros, none turned by 90 degrees" }

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isCoreAutoPlaceable] } { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [expr { round($macro_halo * $dbu) }]
    if { [info exists partition_halo] && [[$macro getMaster] getName] in $hardened_blocks } {
      set halo [expr { round($partition_halo * $dbu) }]
    }
    set mbox [$macro getBBox]
    if { [$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
         [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo } {
      if { [incr intruders] <= 5 } { puts "  [$inst getName] inside the halo of [$macro getName]" }
    }
  }
}
set text "cells inside a macro halo: $intruders"
if { $intruders > 0 } { fail $text } else { pass $text }

# Pin sides
proc pin_side { bterm } {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}
proc expected_side { name } {
  if { $::level eq "eu_partition" } {
    return [expr { [string match alu_* $name] ? "north" : "south" }]
  }
  foreach { pattern side } {
    alu* north  dp_* south  fill_* south  clk south
    dispatch_* west  apb_* west  pclk west  presetn west  rst_n west
    test_* west  scan_* west
  } {
    if { [string match $pattern $name] } { return $side }
  }
  return any
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } { continue }
  incr signal_pins
  set name [$bterm getName]
  set side [pin_side $bterm]
  set want [expected_side $name]
  if { $want ne "any" && $side ne $want } {
    if { [incr misplaced] <= 10 } { puts "  pin $name on the $side edge, wanted $want" }
  }
}
set text "$signal_pins signal pins, $misplaced on the wrong edge"
if { $misplaced > 0 } { fail $text } else { pass $text }

# ALU pins above their own partition
if { $level eq "splitseq" } {
  set astray 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^alu(\d)_} [$bterm getName] -> eu] } { continue }
    set partition [$block findInst u_eu$eu]
    if { $partition eq "NULL" } { fail "no partition u_eu$eu"; break }
    set pbox [$partition getBBox]
    set box [$bterm getBBox]
    if { [$box xMin] < [$pbox xMin] || [$box xMax] > [$pbox xMax] } { incr astray }
  }
  set text "ALU pins outside the span of their partition: $astray"
  if { $astray > 0 } { fail $text } else { pass $text }
}

# Routing layers
# No signal pin above the level's top layer, and the flow's setting agrees.
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if { $max_layer ne $top_layer } { fail "flow setting max_layer is $max_layer, target $top_layer" } else { pass "routing layers $min_layer to $max_layer" }
set high 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } { incr high }
    }
  }
}
set text "signal pin shapes above $top_layer: $high"
if { $high > 0 } { fail $text } else { pass $text }

# Outline and channels of the top
if { $level eq "splitseq" } {
  set ratio [expr { $width / $height }]
  set aspect_goal [dict get $target aspect]
  set text [format "outline ratio %.2f:1, target %.1f:1" $ratio $aspect_goal]
  if { abs($ratio - $aspect_goal) > 0.35 } { fail $text } else { pass $text }

  set partitions [lsort -command { apply { { a b } {
    expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } \
    [lmap name { u_eu0 u_eu1 u_eu2 u_eu3 } { $block findInst $name }]]
  for { set i 1 } { $i < [llength $partitions] } { incr i } {
    set west [lindex $partitions [expr { $i - 1 }]]
    set east [lindex $partitions $i]
    set gap [um [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
    set text [format "channel %s to %s: %.2f um, at most %.1f" [$west getName] [$east getName] $gap [dict get $target channel]]
    if { $gap > [dict get $target channel] || $gap < 0 } { fail $text } else { pass $text }
  }
}

# Scan chains
# Each chain is traced from its scan input through buffers and inverters to the
# scan input of the next flop, and ends at its scan output.
proc next_stage { net } {
  set found {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } { lappend queue [$out getNet] }
        }
      } elseif { [regexp {^DLL} [[$inst getMaster] getName]] && $pin eq "D" } {
        incr ::latches
        lappend queue [[$inst findITerm Q] getNet]
      } elseif { [[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index] } {
        incr ::crossed
        set out [$inst findITerm "scan_out\[$index\]"]
        if { $out ne "NULL" && [$out getNet] ne "NULL" } { lappend queue [$out getNet] }
      }
    }
  }
  return $found
}

set lengths {}
foreach index [dict get $target chain_ports] {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } { fail "scan_in\[$index\] is missing or unconnected"; continue }
  set net [$port getNet]
  set length 0
  set end ""
  while { 1 } {
    set next [next_stage $net]
    if { [llength $next] != 1 } {
      fail "chain $index: after $length flops the chain has [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind object
    if { $kind eq "port" } { set end [$object getName]; break }
    incr length
    set net [[$object findITerm QN] getNet]
    if { $net eq "NULL" } { fail "chain $index: [$object getName] drives nothing"; break }
  }
  if { $end ne "" } {
    if { $end ne "scan_out\[$index\]" } { fail "chain $index ends at $end" }
    lappend lengths $length
    puts "  chain $index: $length flops, scan_in\[$index\] to $end"
  }
}
set chains [llength $lengths]
if { $chains != [dict get $target chains] } {
  fail "$chains chains traced, target [dict get $target chains]"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr { $longest > 0 ? double($longest - $shortest) / $longest : 1.0 }]
  set text [format "%d chains, %d to %d flops (%.1f%% apart, at most 10%%)" $chains $shortest $longest [expr { 100 * $spread }]]
  if { $spread > 0.10 || $shortest == 0 } { fail $text } else { pass $text }
}

# Scan channels through the partitions
# Each runs through every partition in turn, with a lockup latch at each crossing between two.
if { [llength $hardened_blocks] > 0 } {
  set through_partitions 0
  for { set index 0 } { $index < 6 } { incr index } {
    set ::latches 0
    set ::crossed 0
    set port [$block findBTerm "scan_in\[$index\]"]
    set next [next_stage [$port getNet]]
    if { [llength $next] != 1 || [lindex $next 0 0] ne "port" } {
      fail "channel $index: scan_in\[$index\] does not lead through the partitions to one scan output"
      continue
    }
    set end [[lindex $next 0 1] getName]
    set want [llength $partitions]
    if { $end ne "scan_out\[$index\]" || $::crossed != $want || $::latches != $want - 1 } {
      fail "channel $index: ends at $end through $::crossed partitions and $::latches lockup latches"
    } else {
      incr through_partitions
    }
  }
  if { $through_partitions == 6 } {
    pass "6 channels through [llength $partitions] partitions each, with [expr { [llength $partitions] - 1 }] lockup latches"
  }
}

# Scan flops that no chain holds
set scan_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] ne "NULL" } { incr scan_flops }
}
set chained [tcl::mathop::+ 0 {*}$lengths]
set text "$scan_flops scan flops, $chained on chains"
if { $chained != $scan_flops } { fail $text } else { pass $text }

if { $failures > 0 } {
  puts "check_floorplan: $level FAILED, $failures finding(s)"
  exit 1
}
puts "check_floorplan: $level passed"
