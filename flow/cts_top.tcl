# Top clock tree

# Build the register tree and hang the SRAMs as in the partition
source [file dirname [info script]]/cts.tcl

set dbu [$block getDbUnitsPerMicron]
set_case_analysis 0 [get_ports test_mode]

# Return the driver of a net, a port or a cell output
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return $bterm }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  return $loads
}

# Move the SRAMs onto the core register tree
# The register tree of the top starts at the core clock multiplexer, not at a port, so the
# partition step finds only test_clk leaves for the SRAMs. Their buffers are moved to the
# nearest ungated leaf below the multiplexer.
proc under_core_mux { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { return 0 }
    if { [$driver getName] eq "u_core_clock_mux.u_mux" } { return 1 }
    if { ![string match BUF* [[$driver getMaster] getName]] } { return 0 }
    set net [[$driver findITerm A] getNet]
  }
}

set core_leaves {}
foreach { driver parent } [join $leaves] {
  if { [under_core_mux $parent] } { lappend core_leaves [list $driver $parent] }
}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  set gates 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    if { [$iterm isClocked] } { incr sinks }
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } { incr gates }
  }
  if { $driver eq "" || $sinks == 0 || $gates > 0 } { continue }
  if { ![string match BUF* [[$driver getMaster] getName]] } { continue }
  set parent [[$driver findITerm A] getNet]
  if { [under_core_mux $parent] } { lappend core_leaves [list $driver $parent] }
}
puts "core leaf buffers: [llength $core_leaves]"
if { [llength $core_leaves] == 0 } { error "no core leaf buffer to clock the SRAMs from" }

foreach iterm $srams {
  set buffer [[net_driver [$iterm getNet]] getInst]
  lassign [$buffer getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $core_leaves {
    lassign [[lindex $leaf 0] getLocation] lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best driver parent
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $parent
  puts "[$buffer getName] moved beside [$driver getName], [expr { $best_distance / $dbu }] um away"
}

# Trunk and balance settings
# Repeaters sit every 90 um along a trunk. Pads are small buffers of about 20 ps each.
set trunk_buffer  BUFx12f_ASAP7_75t_L
set trunk_step    90.0
set pad_buffer    BUFx4f_ASAP7_75t_L
set pad_limit     24
set sample_slew   4

# Return the centre of a pin or port in microns
proc pin_xy { object } {
  if { [string match *dbBTerm* $object] } {
    set box [$object getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
  }
  lassign [$object getAvgXY] found x y
  return [list [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }]]
}

proc iterm_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Put repeaters on a long clock wire
# The loads must lie close together, as they do on the trunk and the partition branches.
set repeaters 0
proc repeat_wire { net } {
  set driver [net_driver $net]
  set loads [net_loads $net]
  if { $driver eq "" || [llength $loads] == 0 } { return }
  lassign [pin_xy $driver] x0 y0
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign [pin_xy $load] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set x1 [expr { $sx / [llength $loads] }]
  set y1 [expr { $sy / [llength $loads] }]
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { int($length / $::trunk_step) }]
  if { $count == 0 } { return }

  # Walk from the loads back to the driver, along x first and then y
  set pins [lmap load $loads { iterm_pin $load }]
  for { set i $count } { $i >= 1 } { incr i -1 } {
    set run [expr { $length * $i / ($count + 1) }]
    set along [expr { abs($x1 - $x0) }]
    if { $run <= $along } {
      set x [expr { $x0 + ($x1 > $x0 ? $run : -$run) }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 > $y0 ? 1 : -1) * ($run - $along) }]
    }
    set name clock_trunk_$::repeaters
    insert_buffer -buffer_cell $::trunk_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set pins [get_pins $name/A]
    incr ::repeaters
  }
  puts "[$net getName]: $count repeater(s) over [format %.0f $length] um"
}

# Return the nets from a partition's clock pin back to its multiplexer
proc branch_nets { partition } {
  set nets {}
  set net [[[$::block findInst $partition] findITerm clk] getNet]
  while { $net ne "NULL" } {
    lappend nets $net
    set driver [net_driver $net]
    if { $driver eq "" || [string match *dbBTerm* $driver] } { break }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } { break }
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

# Lay the trunk from clk to the multiplexers
set clock_port [$block findBTerm clk]
foreach net [list [$clock_port getNet]] {
  repeat_wire $net
}

# Lay each partition's branch from its multiplexer to its clock pin
foreach partition $partitions {
  foreach net [branch_nets $partition] {
    repeat_wire $net
  }
}

# Lay the trunk from the core multiplexer to its tree
set core_net [[[$block findInst u_core_clock_mux.u_mux] findITerm Y] getNet]
if { [llength [net_loads $core_net]] <= 4 } {
  repeat_wire $core_net
}
puts "trunk repeaters: $repeaters"

# Read each partition's insertion delay from its view
# The view's late clock tree path is taken at a slew of 40 ps.
set view [lindex [lsearch -all -inline $::env(SLOW_LIBS) *eu_partition_slow.lib] 0]
if { $view eq "" } { error "no slow view of eu_partition in SLOW_LIBS" }
set handle [open $view]
set text [read $handle]
close $handle
if { ![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"} $text -> values] } {
  error "no clock tree path in $view"
}
set insertion [lindex [split $values ,] $sample_slew]
puts "partition insertion delay: $insertion ps"

# Return the mean clock arrival at the top's own registers on clk
set top_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isClocked] } { continue }
    set pin [iterm_pin $iterm]
    if { "clk" in [lmap clock [get_property $pin clocks] { get_name $clock }] } { lappend top_clock_pins $pin }
  }
}
puts "top registers on clk: [llength $top_clock_pins]"
if { [llength $top_clock_pins] == 0 } { error "no top register on clk" }

proc top_arrival { } {
  set sum 0.0
  foreach pin $::top_clock_pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $::top_clock_pins] }]
}

proc pin_arrival { partition } {
  return [get_property [get_pins $partition/clk] arrival_max_rise]
}

# Put one pad buffer at the head of a multiplexer's output net
set pads 0
proc add_pad { mux } {
  set output [[$::block findInst $mux] findITerm Y]
  set pins [lmap load [net_loads [$output getNet]] { iterm_pin $load }]
  set name clock_pad_$::pads
  insert_buffer -buffer_cell $::pad_buffer -load_pins $pins -location [pin_xy $output] \
    -buffer_name $name -net_name ${name}_net
  incr ::pads
}

proc time_tree { } {
  estimate_parasitics -placement
}

# Balance the partitions against the top's registers
# The top's registers are delayed to the latest partition, and each other partition is
# then delayed to them, so that every partition register is clocked with the top's.
time_tree
set latest 0.0
foreach partition $partitions {
  set arrival [expr { [pin_arrival $partition] + $insertion }]
  puts [format "%s: clock pin %.1f ps, registers %.1f ps" $partition [pin_arrival $partition] $arrival]
  if { $arrival > $latest } { set latest $arrival }
}
puts [format "top registers before balancing: %.1f ps" [top_arrival]]

set step 0
while { [top_arrival] < $latest - 10.0 && $step < $pad_limit } {
  add_pad u_core_clock_mux.u_mux
  time_tree
  incr step
}
set target [top_arrival]
puts [format "top registers after %d pad(s): %.1f ps" $step $target]

foreach partition $partitions {
  set index [string range $partition end end]
  set step 0
  while { [pin_arrival $partition] + $insertion < $target - 10.0 && $step < $pad_limit } {
    add_pad u_eu${index}_clock_mux.u_mux
    time_tree
    incr step
  }
  puts [format "%s: %d pad(s), registers at %.1f ps against %.1f" $partition $step \
    [expr { [pin_arrival $partition] + $insertion }] $target]
}
puts "pad buffers: $pads"

# Legalize the trunk and the pads
detailed_placement
check_placement -verbose

# Report the tree in every mode's constraints
unset_case_analysis [get_ports test_mode]
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields { slew cap fanout } > $reports/cts_paths.rpt

check_supplies
check_macros
save_stage
