# Flat timing across the hierarchy

set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings_splitseq.tcl

proc fail_now { message } {
  puts "FAIL: $message"
  exit 1
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  if { $default ne "" } { return $default }
  fail_now "$name is not set"
}

proc stamp { message } {
  puts "[clock format [clock seconds] -format %H:%M:%S] $message"
}

# Inputs
# One partition netlist serves every copy. PARTITION_SPEF holds one file for all copies, or
# one file for each copy in the order of the partitions.
set top_netlist       [setting TOP_NETLIST]
set partition_netlist [setting PARTITION_NETLIST]
set top_spef          [setting TOP_SPEF]
set partition_spefs   [setting PARTITION_SPEF]
set modes             [setting MODES "func shift capture"]
set corners           [setting CORNERS "slow fast"]
set report_dir        [setting REPORT_DIR $root/build/splitseq/flat_timing]
set path_count        [setting PATH_COUNT 10]
set sdc_dir           [setting SDC_DIR $root/sdc]
if { [llength $partition_spefs] == 1 } {
  set partition_spefs [lrepeat [llength $partitions] $partition_spefs]
}
if { [llength $partition_spefs] != [llength $partitions] } {
  fail_now "PARTITION_SPEF gives [llength $partition_spefs] files for [llength $partitions] partitions"
}
set libs {}
foreach corner $corners {
  dict set libs $corner [setting [string toupper $corner]_LIBS]
}
set inputs [concat $top_netlist $partition_netlist $top_spef $partition_spefs]
dict for { corner files } $libs { set inputs [concat $inputs $files] }
foreach mode $modes {
  lappend inputs $sdc_dir/splitseq_$mode.sdc
}
foreach file $inputs {
  if { ![file readable $file] } { fail_now "cannot read $file" }
}
puts "top netlist:        $top_netlist"
puts "partition netlist:  $partition_netlist"
puts "top parasitics:     $top_spef"
foreach instance $partitions spef $partition_spefs {
  puts "$instance parasitics: $spef"
}
puts "modes $modes, corners $corners"
file mkdir $report_dir

# Read the libraries of every corner
set read {}
dict for { corner files } $libs {
  foreach lib $files {
    if { $lib ni $read } {
      read_liberty $lib
      lappend read $lib
    }
  }
}

# Link the top over the partition netlist
read_verilog $partition_netlist
read_verilog $top_netlist
link_design splitseq
foreach instance $partitions {
  set cell [get_cells $instance]
  if { [llength $cell] != 1 || [get_property $cell ref_name] ne "eu_partition" } {
    fail_now "$instance is not an eu_partition in $top_netlist"
  }
  if { [get_property $cell is_hierarchical] != 1 } {
    fail_now "$instance links to a library cell, not to the partition netlist"
  }
}
stamp "linked splitseq with [llength $partitions] partitions: [llength [get_cells -hierarchical *]] instances"

# Give every pair of mode and corner a mode of its own
# Sign-off reads the constraints in one session per mode and corner, so each pair here picks its own
# reference register too.
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set_mode $scene
    define_scene $scene -mode $scene -liberty [dict get $libs $corner]
    lappend scenes $scene
  }
}

# Read the parasitics once for every scene
# A read with -corner replaces what that scene held, so the copies would not add up.
read_spef $top_spef
foreach instance $partitions spef $partition_spefs {
  read_spef -path $instance $spef
}
stamp "read the parasitics of the top and [llength $partitions] partitions"

# Check that the parasitics reach nearly every driver
report_parasitic_annotation -report_unannotated > $report_dir/unannotated.txt
set text [read [set channel [open $report_dir/unannotated.txt]]]
close $channel
if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated] } {
  fail_now "no parasitic annotation report"
}
set instances [llength [get_cells -hierarchical *]]
puts "drivers without parasitics: $unannotated of $instances instances (list in $report_dir/unannotated.txt)"
if { $unannotated > 0.01 * $instances } {
  fail_now "more than 1% of the drivers have no parasitics"
}

# Reference register of the port budgets
# At the top's sign-off the partitions are macros, so each budget counts from the top register nearest
# the mean clock arrival of the top's own registers. On the flat netlist the sign-off helper would
# average over the partitions' registers as well, so its choice is replaced while the constraints are
# read. SRAMs and clock gates are no registers of the tree, as for the helper.
set partition_pattern "^([join $partitions |])/"
set references 0
proc top_reference { clock } {
  set_propagated_clock [all_clocks]
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [regexp $::partition_pattern [get_full_name $pin]] } { continue }
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] eq $::sram_master } { continue }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if { [sta::is_clock $output] } { set gate 1 }
    }
    if { $gate } { continue }
    with_output_to_variable text [list report_arrival -scene $::reading_scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if { $at >= 0 && [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] == 2 } {
      lappend latencies [list [expr { ($early + $late) / 2 }] $pin]
    }
  }
  if { [llength $latencies] == 0 } {
    puts "$::reading_scene $clock: no register of the top, budgets count from the clock edge"
    return [list -clock $clock]
  }
  set mean [expr { [tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / [llength $latencies] }]
  set nearest [lindex [lsort -real -index 0 [lmap entry $latencies {
    list [expr { abs([lindex $entry 0] - $mean) }] [lindex $entry 1] [lindex $entry 0]
  }]] 0]
  lassign $nearest offset pin latency
  puts [format "%s %s: mean arrival %.1f ps over %d registers of the top, reference %s at %.1f ps" \
    $::reading_scene $clock $mean [llength $latencies] [get_full_name $pin] $latency]
  incr ::references
  return [list -clock $clock -reference_pin $pin]
}
proc use_top_reference { args } {
  if { [info procs ::at_mean_arrival] ne "" } {
    rename ::at_mean_arrival {}
    interp alias {} ::at_mean_arrival {} top_reference
  }
}

# Read the constraints of each scene
# The netlists hold the built trees, so clocks are propagated and the budgets count from the
# measured arrival, as in the flow and at sign-off.
set ::clock_tree_built 1
trace add execution source leave use_top_reference
foreach scene $scenes {
  set mode [lindex [split $scene _] 0]
  set ::reading_scene $scene
  set_mode $scene
  read_sdc $sdc_dir/splitseq_$mode.sdc
  set_propagated_clock [all_clocks]
}
trace remove execution source leave use_top_reference
if { $references == 0 } {
  fail_now "no port budget took its reference from the top's registers"
}

# Worst slack of a scene, or "none" where nothing is timed
proc worst_slack { scene side args } {
  set file $::report_dir/slack.txt
  report_checks -path_delay $side -scenes $scene -format slack_only -group_path_count 1 {*}$args > $file
  set text [read [set channel [open $file]]]
  close $channel
  file delete $file
  set worst ""
  foreach value [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] {
    if { $worst eq "" || $value < $worst } { set worst $value }
  }
  if { $worst eq "" } { return none }
  return $worst
}

# Report each scene, across the boundaries too
set boundary [get_pins -of_objects [get_cells $partitions]]
set failures 0
stamp "timing [llength $scenes] scenes"
puts [format "%-14s %12s %12s %16s %16s" scene setup hold "boundary setup" "boundary hold"]
foreach scene $scenes {
  set figures {}
  foreach side { max min } {
    lappend figures [worst_slack $scene $side]
  }
  foreach side { max min } {
    lappend figures [worst_slack $scene $side -through $boundary]
  }
  puts [format "%-14s %12s %12s %16s %16s" $scene {*}$figures]
  flush stdout
  foreach figure $figures {
    if { $figure eq "none" || $figure < 0 } { incr failures }
  }
  foreach side { max min } name { setup hold } {
    set file $report_dir/${scene}_$name.rpt
    report_checks -path_delay $side -scenes $scene -group_path_count $path_count -format end > $file
    report_checks -path_delay $side -scenes $scene -fields { slew cap fanout } >> $file
    report_checks -path_delay $side -scenes $scene -through $boundary -group_path_count $path_count \
      -format end >> $file
    report_checks -path_delay $side -scenes $scene -through $boundary -fields { slew cap fanout } >> $file
  }
}
puts "reports in $report_dir"

# Judge
if { $failures > 0 } {
  puts "FAIL: $failures figure(s) negative or untimed"
  exit 1
}
puts "PASS"
