# Top clock tree

source [file dirname [info script]]/common.tcl

check_constrained
set_routing_layers -signal $min_layer-$max_layer
set_wire_rc -clock -layer M5
set dbu [$block getDbUnitsPerMicron]
set reports $level_dir/reports
file mkdir $reports

# Build the tree for the functional clocks
# The multiplexers pass the test clock too, and the tree builder takes one clock a net.
set_case_analysis 0 [get_ports test_mode]

# Net and pin helpers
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

proc um { value } { return [expr { double($value) / $::dbu }] }

proc output_net { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } { error "no cell $name" }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  error "$name drives no net"
}

# Take the SRAM clock pins off the clock net
# The tree builder gives macros a tree of their own, clocked well ahead of the registers, so they
# are hung on the register tree once it stands.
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

# Move a point off the macros
# Repeaters that would land on an SRAM or a partition go to the macro's edge nearest the way back.
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc off_macros { x y from_x } {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 - 1 && $x < $x1 + 1 && $y > $y0 - 1 && $y < $y1 + 1 } {
      set x [expr { $from_x < $x ? $x0 - 1.5 : $x1 + 1.5 }]
    }
  }
  return [list $x $y]
}

# Lay a trunk of repeaters along a path
# The path is a list of points from the driver to the loads. Buffers stand every trunk_step along it,
# the first at its start, and one more at its end where the last would leave over trunk_end_reach of
# wire to the loads. They are inserted from the loads back, so that each drives the next. The trunk's
# buffers are kept by name, head first.
# Without the end buffer, the test clock's gates in the hub and three partitions' clock pins saw 110
# to 146 ps of slew at the typical corner, against the 60 ps that sign-off allows at a clock pin.
set trunk_cells {}
set trunk_end_reach 20.0
proc lay_trunk { loads path name } {
  global trunks
  set length 0.0
  set legs {}
  foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set leg [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    lappend legs [list $x0 $y0 $x1 $y1 $length $leg]
    set length [expr { $length + $leg }]
  }
  set positions {}
  for { set run 0.0 } { $run == 0.0 || $run < $length - $::trunk_step / 2 } { set run [expr { $run + $::trunk_step }] } {
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 before size
      if { $run <= $before + $size } {
        set t [expr { $size > 0 ? ($run - $before) / $size : 0 }]
        set x [expr { $x0 + ($x1 - $x0) * $t }]
        set y [expr { $y0 + ($y1 - $y0) * $t }]
        break
      }
    }
    lappend positions [off_macros $x $y [lindex $path 0 0]]
    set last $run
  }
  if { $length - $last > $::trunk_end_reach } {
    lappend positions [off_macros {*}[lindex $path end] [lindex $path 0 0]]
  }
  set pins [lmap load $loads { iterm_pin $load }]
  set trunks($name) {}
  foreach position [lreverse $positions] {
    set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $pins -location $position \
      -buffer_name $name -net_name ${name}_net]
    lappend ::trunk_cells $buffer
    set_net_routing -layers $::trunk_layers [[[$buffer findITerm Y] getNet] getName]
    set trunks($name) [linsert $trunks($name) 0 $buffer]
    set pins [get_pins [$buffer getName]/A]
  }
  puts [format "%s: %d repeater(s) over %.0f um" $name [llength $positions] $length]
}

# Return a trunk's nets from its head to its end
proc trunk_nets { name } {
  return [lmap buffer $::trunks($name) { [$buffer findITerm Y] getNet }]
}

# Find the hub and the middle of the spine
set hub [pin_xy [[$block findInst u_core_clock_mux.u_mux] findITerm Y]]
lassign $hub hub_x hub_y
set spine_middle [expr { ($core_margin + [um [[[$block findInst [lindex $partitions 0]] getBBox] yMin]]) / 2 }]

# Lay clk from its pin to the hub
# A root buffer by the pin drives the five multiplexers a few microns north of it.
set clock_port [$block findBTerm clk]
lay_trunk [net_loads [$clock_port getNet]] [list [pin_xy $clock_port] $hub] clock_root

# Lay pclk from its pin to the APB multiplexer
set apb_port [$block findBTerm pclk]
lay_trunk [net_loads [$apb_port getNet]] [list [pin_xy $apb_port] \
  [pin_xy [[$block findInst u_apb_clock_mux.u_mux] findITerm B1]]] apb_root

# Lay test_clk from its pin on the west edge to the ring and the gates in the hub
set test_port [$block findBTerm test_clk]
lassign [pin_xy $test_port] test_x test_y
lay_trunk [net_loads [$test_port getNet]] [list [list $test_x $test_y] [list $hub_x $test_y] $hub] test_trunk

# Lay the top's test clock from its gate to the APB multiplexer at the west
set apb_input [[$block findInst u_apb_clock_mux.u_mux] findITerm A1]
lassign [pin_xy $apb_input] apb_x apb_y
lay_trunk [list $apb_input] [list $hub [list $hub_x $apb_y] [list $apb_x $apb_y]] apb_test_trunk

# Lay each partition's branch from its multiplexer to its clock pin
# The branch runs north to the middle of the spine, along it, and north to the pin. The other cells on
# the partition's clock hang on leaf buffers off the trunk net nearest them, and get trees of their own:
# one leaf for the lockup latches that the partition launches, and one for its reset synchronizer,
# which is delayed later to the partition's registers.
set leaf_nets {}
set sync_leaves {}
set branch_pin_gap 2.0
foreach partition $partitions {
  set index [string range $partition end end]
  set mux_net [output_net u_eu${index}_clock_mux.u_mux]
  set pin [[$block findInst $partition] findITerm clk]
  lassign [pin_xy $pin] pin_x pin_y
  set others [lsearch -all -inline -not -exact [net_loads $mux_net] $pin]
  lay_trunk [list $pin] [list $hub [list $hub_x $spine_middle] [list $pin_x $spine_middle] \
    [list $pin_x [expr { $pin_y - $branch_pin_gap }]]] branch_eu$index
  set groups [dict create lockup {} sync {}]
  foreach load $others {
    set kind [expr { [string match $partition_sync_cells [[$load getInst] getName]] ? "sync" : "lockup" }]
    dict lappend groups $kind $load
  }
  dict for { kind loads } $groups {
    if { [llength $loads] == 0 } { continue }
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign [pin_xy $load] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set centre [list [expr { $sx / [llength $loads] }] [expr { $sy / [llength $loads] }]]
    set best ""
    set best_distance 0
    foreach net [trunk_nets branch_eu$index] {
      foreach load [net_loads $net] {
        lassign [pin_xy $load] x y
        set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
    set leaf [insert_buffer -buffer_cell $leaf_buffer -load_pins [lmap load $loads { iterm_pin $load }] \
      -location $centre -buffer_name ${kind}_leaf_eu$index -net_name ${kind}_leaf_eu${index}_net]
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $best
    lappend trunk_cells $leaf
    lappend leaf_nets [[$leaf findITerm Y] getNet]
    if { $kind eq "sync" } {
      dict set sync_leaves $partition [list [[$leaf findITerm Y] getNet] [lmap load $loads { iterm_pin $load }]]
    }
    puts [format "%s: %d %s cells on a leaf off %s" $partition [llength $loads] $kind [$best getName]]
  }
}

# Legalize the trunks before the tree is built around them
detailed_placement

# Find the nets of the register trees
# Each tree starts at its multiplexer or leaf, and takes in the nets behind the clock gates on it.
proc gated_nets { net } {
  set found {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if { [string match ICG* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "CLK" } {
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated ne "NULL" } { lappend found $gated {*}[gated_nets $gated] }
    }
  }
  return $found
}
set core_net [output_net u_core_clock_mux.u_mux]
set apb_net  [output_net u_apb_clock_mux.u_mux]
set root_nets [concat [list $core_net $apb_net] $leaf_nets]
set gated {}
foreach net $root_nets {
  lappend gated {*}[gated_nets $net]
}
puts "register tree roots: [llength $root_nets], nets behind clock gates: [llength $gated]"

# Build the register trees
# The trees behind the clock gates are built first, so that the trees above them are balanced
# with their delay. A buffer-only tree keeps every leaf in phase, so that the SRAMs can join any leaf.
estimate_parasitics -placement
foreach nets [list $gated $root_nets] {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters \
    -clk_nets [lmap net $nets { $net getName }]
}

# Route the upper levels of the register trees with the trunks
# Nets that drive only buffers and clock gates span the widest, and the leaf nets stay on the lower layers.
proc upper_nets { net } {
  set found {}
  set upper 1
  foreach load [net_loads $net] {
    set master [[[$load getInst] getMaster] getName]
    if { [string match BUF* $master] } {
      lappend found {*}[upper_nets [[[$load getInst] findITerm Y] getNet]]
    } elseif { [string match ICG* $master] } {
      set gated [[[$load getInst] findITerm GCLK] getNet]
      if { $gated ne "NULL" } { lappend found {*}[upper_nets $gated] }
    } else {
      set upper 0
    }
  }
  if { $upper } { lappend found $net }
  return $found
}
set upper {}
foreach net [concat [list $core_net $apb_net] $leaf_nets] {
  lappend upper {*}[upper_nets $net]
}
set_net_routing -layers $trunk_layers [lmap net $upper { $net getName }]
puts "upper tree nets on $trunk_layers: [llength $upper]"

# Collect the register clock pins under a net
# The walk goes through buffers and clock gates and stops at other cells.
proc tree_sinks { net } {
  set sinks {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif { [string match ICG* $master] } {
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated ne "NULL" } { lappend sinks {*}[tree_sinks $gated] }
    } elseif { [$load isClocked] } {
      lappend sinks $load
    }
  }
  return $sinks
}

# Hang each SRAM on the core register tree
# Each gets a buffer of its own beside the nearest ungated leaf buffer, driven from the same net, so
# that it is clocked with the registers around it.
proc ungated_leaves { net } {
  set leaves {}
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
    set output [[$inst findITerm Y] getNet]
    set registers 0
    foreach each [net_loads $output] {
      if { [$each isClocked] && ![string match ICG* [[[$each getInst] getMaster] getName]] } { incr registers }
    }
    if { $registers > 0 } { lappend leaves [list $inst $net] }
    lappend leaves {*}[ungated_leaves $output]
  }
  return $leaves
}
set leaves [ungated_leaves $core_net]
puts "ungated leaf buffers on the core tree: [llength $leaves]"
if { [llength $leaves] == 0 } { error "no ungated leaf buffer on the core tree" }

set count 0
foreach iterm $srams {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best driver parent
  $iterm connect $parent
  insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [iterm_pin $iterm] \
    -location [list [um $x] [um $y]] -buffer_name sram_clkbuf_$count -net_name sram_clk_$count
  puts "[[$iterm getInst] getName] clocked beside [$driver getName], [um $best_distance] um away"
  incr count
}

# Read each partition's insertion delay from its view
# A view with a tree gives a table over the clock pin's slew, and the entry at 40 ps is taken. The
# placed abstract has an ideal tree and gives zero, so the partitions are then balanced at their pins.
set view [lindex [lsearch -all -inline $::env(SLOW_LIBS) *eu_partition_slow.lib] 0]
if { $view eq "" } { error "no slow view of eu_partition in SLOW_LIBS" }
set handle [open $view]
set text [read $handle]
close $handle
set at [string first max_clock_tree_path $text]
if { $at < 0 || ![regexp {values\("([^"]+)"} [string range $text $at end] -> values] } {
  error "no clock tree path in $view"
}
set values [split $values ,]
set insertion [string trim [lindex $values [expr { min(4, [llength $values] - 1) }]]]
puts "partition insertion delay: $insertion ps"
if { $insertion == 0 } { puts "the partition view has no clock tree: partitions are balanced at their pins" }

# Collect the registers of the core and APB trees
set core_sinks [tree_sinks $core_net]
set apb_sinks  [tree_sinks $apb_net]
set core_pins [lmap iterm $core_sinks { iterm_pin $iterm }]
set apb_pins  [lmap iterm $apb_sinks { iterm_pin $iterm }]
puts "registers on the core tree: [llength $core_pins], on the APB tree: [llength $apb_pins]"

# Return the mean, least and greatest arrival over a list of clock pins
proc arrivals { pins } {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  set values [lsearch -all -inline -not -regexp $values {^(INF|-INF|)$}]
  if { [llength $values] == 0 } { return {0 0 0} }
  return [list [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc mean_arrival { pins } {
  return [lindex [arrivals $pins] 0]
}

proc partition_arrival { partition } {
  return [expr { [get_property [get_pins $partition/clk] arrival_max_rise] + $::insertion }]
}

# Put pad buffers at the head of a trunk or tree
# A pad goes in front of every load of the net, and the next one in front of it.
set pads 0
proc add_pads { net count } {
  set driver [net_driver $net]
  for { set step 0 } { $step < $count } { incr step } {
    set loads [net_loads [$driver getNet]]
    set pad [insert_buffer -buffer_cell $::pad_buffer -load_pins [lmap load $loads { iterm_pin $load }] \
      -location [pin_xy $driver] -buffer_name clock_pad -net_name clock_pad_net]
    lappend ::trunk_cells $pad
    set_net_routing -layers $::trunk_layers [[[$pad findITerm Y] getNet] getName]
    incr ::pads
  }
}

# Delay a net's loads until a measure reaches the target
# The first pad gives its delay. Most of the rest are added in one go, since each pad needs the
# design timed again, and the last ones one at a time.
proc pad_to { net measure target label } {
  estimate_parasitics -placement
  set before [uplevel #0 $measure]
  set added 0
  if { $before < $target - $::balance_tolerance } {
    add_pads $net 1
    incr added
    estimate_parasitics -placement
    set after [uplevel #0 $measure]
    set each [expr { max(5.0, $after - $before) }]
    set more [expr { min($::pad_limit - 1, int(0.7 * ($target - $after) / $each)) }]
    if { $more > 0 } {
      add_pads $net $more
      incr added $more
      estimate_parasitics -placement
    }
    while { [uplevel #0 $measure] < $target - $::balance_tolerance && $added < $::pad_limit } {
      add_pads $net 1
      incr added
      estimate_parasitics -placement
    }
  }
  puts [format "%s: %d pad(s), %.1f ps to %.1f ps against %.1f" $label $added $before [uplevel #0 $measure] $target]
}

# Balance the partitions against the top's registers
# The latest of the top's registers and the partitions' registers sets the target, and the others are
# padded at their heads up to it, so that every partition register is clocked with the top's.
# A branch's pads stand in the hub ahead of its first repeater, so that the repeaters drive the long
# wires. Pads behind the first repeater left a 4x buffer driving up to 150 um of trunk, and the
# partition's clock pin saw a 257 ps slew at the slow corner where its view is read at 40 ps.
estimate_parasitics -placement
set target [lindex [arrivals $core_pins] 0]
foreach partition $partitions {
  puts [format "%s: clock pin %.1f ps, registers %.1f ps" $partition \
    [get_property [get_pins $partition/clk] arrival_max_rise] [partition_arrival $partition]]
  set target [expr { max($target, [partition_arrival $partition]) }]
}
puts [format "top registers before balancing: %.1f ps, target %.1f ps" [lindex [arrivals $core_pins] 0] $target]
pad_to $core_net { lindex [arrivals $core_pins] 0 } $target "core tree"
set target [lindex [arrivals $core_pins] 0]
foreach partition $partitions {
  set index [string range $partition end end]
  pad_to [output_net u_eu${index}_clock_mux.u_mux] [list partition_arrival $partition] $target $partition
}

# Clock each partition's reset synchronizer with the partition's registers
# The partition's view asks about 300 ps of setup and 140 ps of hold at rst_n at the slow corner. Clocked
# at the partition's pin, the synchronizer missed hold there and, through the partition's reset into its
# ready outputs, at the queue. Clocked with the registers, both checks have room.
dict for { partition leaf } $sync_leaves {
  lassign $leaf net pins
  pad_to $net [list mean_arrival $pins] [partition_arrival $partition] "$partition reset synchronizer"
}

# Balance the APB registers against the core registers in test mode
# Both take the top's group clock from the hub, the APB registers by the trunk to the west.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set test_target [lindex [arrivals $core_pins] 0]
pad_to [lindex [trunk_nets apb_test_trunk] 0] { lindex [arrivals $apb_pins] 0 } $test_target "APB tree in test mode"

# Clock the ring with the registers in test mode
# In shift the ring's flops are the only registers on test_clk itself, so the tester's ports are timed
# against them. They get a leaf of their own, delayed to the phase of the group clocks' registers,
# which the 4 ns cycle of the gate enables easily allows.
set ring_loads {}
foreach load [net_loads [lindex [trunk_nets test_trunk] end]] {
  if { [string match DFF* [[[$load getInst] getMaster] getName]] } { lappend ring_loads $load }
}
set ring_pins [lmap load $ring_loads { iterm_pin $load }]
set ring_leaf [insert_buffer -buffer_cell $leaf_buffer -load_pins $ring_pins -location $hub \
  -buffer_name ring_leaf -net_name ring_leaf_net]
lappend trunk_cells $ring_leaf
pad_to [[$ring_leaf findITerm Y] getNet] { lindex [arrivals $ring_pins] 0 } $test_target "ring"
unset_case_analysis [get_ports test_mode]
puts "pad buffers: $pads"

# Buffer test_mode by its pin
# Port buffering leaves it out, since the cells that it selects are kept as laid.
set select_port [$block findBTerm test_mode]
lappend trunk_cells [insert_buffer -net [[$select_port getNet] getName] -buffer_cell $leaf_buffer \
  -location [pin_xy $select_port] -buffer_name test_mode_buffer -net_name test_mode_buffered]

# Keep the trunks, the pads and the hub as laid
# Later repair may resize or remove cells that were placed by hand.
set kept 0
foreach inst [$block getInsts] {
  foreach pattern [concat $clock_hub_cells $apb_clock_cells] {
    if { [string match $pattern [$inst getName]] } {
      set_dont_touch [$inst getName]
      incr kept
      break
    }
  }
}
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
  set_dont_touch [[[$inst findITerm Y] getNet] getName]
}
puts "hub cells kept: $kept, trunk and pad cells kept: [llength $trunk_cells]"

# Legalize the tree
detailed_placement
check_placement -verbose

# Report the latency at the registers and at the partitions, in both clock selections
estimate_parasitics -placement
foreach { select name } { 0 functional 1 test } {
  set_case_analysis $select [get_ports test_mode]
  lassign [arrivals $core_pins] mean least most
  puts [format "%s, slow corner: core registers mean %.1f ps (%.1f to %.1f)" $name $mean $least $most]
  lassign [arrivals $apb_pins] mean least most
  puts [format "%s, slow corner: APB registers mean %.1f ps (%.1f to %.1f)" $name $mean $least $most]
  foreach partition $partitions {
    puts [format "%s, slow corner: %s clock pin %.1f ps, registers %.1f ps" $name $partition \
      [get_property [get_pins $partition/clk] arrival_max_rise] [partition_arrival $partition]]
  }
  unset_case_analysis [get_ports test_mode]
}

# Report the tree in every mode's constraints
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_clock_skew
report_clock_skew -hold
report_tns
report_checks -path_delay max -group_path_count 5 -fields { slew cap fanout } > $reports/cts_paths.rpt

check_supplies
check_macros
save_stage

# Report every scene
source [file dirname [info script]]/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_scenes "the clock tree"
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end > $reports/cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end > $reports/cts_hold_$scene.rpt
}
