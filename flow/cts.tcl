# Clock tree

source [file dirname [info script]]/common.tcl

check_constrained
set_routing_layers -signal $min_layer-$max_layer

# Estimate clock wires on M5
# The platform's clock figure (51 ohm/um) is well above the layers that the tree is routed on.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the
# registers. They are hung on the register tree once it stands. Hardened blocks are left
# to the tree builder.
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } { continue }
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] } {
      lappend srams $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off: [llength $srams]"

# Build the tree
# A buffer-only tree keeps every leaf in phase, so that the SRAMs can join any leaf.
set clock_buffers     BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew    40
set clock_max_slew    55
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters

# Return the clock source net of a tree net, or "" behind a clock gate
proc tree_root { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "" } { return "" }
    if { ![string match BUF* [[$driver getMaster] getName]] } { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Hang each SRAM on the register tree
# Each gets a buffer of its own beside the nearest ungated leaf buffer, driven from the
# same net, so that it is clocked with the registers around it.
set leaves {}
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
  if { [tree_root $parent] eq "" } { continue }
  lappend leaves [list $driver $parent]
}
puts "ungated leaf buffers: [llength $leaves]"
if { [llength $leaves] == 0 && [llength $srams] > 0 } { error "no ungated leaf buffer to clock the SRAMs from" }

set count 0
set dbu [$block getDbUnitsPerMicron]
foreach iterm $srams {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver parent
    lassign [$driver getLocation] lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best driver parent
  $iterm connect $parent
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pin \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name sram_clkbuf_$count -net_name sram_clk_$count
  puts "[[$iterm getInst] getName] clocked beside [$driver getName], [expr { $best_distance / $dbu }] um away"
  incr count
}

# Give a tree to a clock port that still drives registers
# The tree builder can leave a clock of a few registers unbuffered.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm eq "NULL" } { continue }
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if { [$iterm isClocked] } { incr direct }
    }
    if { $direct > 0 } {
      puts "clock [get_name $clock]: $direct register(s) on the port net, buffered"
      insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
        -buffer_name [$net getName]_root -net_name [$net getName]_tree
    }
  }
}

# Legalize the tree
detailed_placement
check_placement -verbose

# Time the tree with the port budgets measured on it
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $level_dir/reports
file mkdir $reports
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
