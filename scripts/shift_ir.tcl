# Static IR drop in scan shift

set root  [file normalize [file dirname [info script]]/..]
set level $::env(LEVEL)
source $root/flow/settings_$level.tcl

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

# Shift conditions
# Half the scan flops change on every shift edge, so each scan output makes half a
# transition per shift cycle on average. Every group clock gives one pulse per shift cycle.
# The SRAMs are idle and only leak.
set data_transitions  0.5
set clock_transitions 2.0
set clock_duty        0.1
set power_scale       1.25
set shift_period      20000
set group_clocks      shift_clk*
set scan_masters      {SDF*}

# Inputs
set def        [setting DEF $root/build/$level/7_place.def]
set sdc        $root/sdc/${level}_shift.sdc
set sources    [setting SOURCES $root/signoff/$level.sources.toml]
set limits     $root/signoff/$level.limits.toml
set out_dir    [setting OUT_DIR $root/build/$level/shift_ir]
set views      [file dirname [file dirname $def]]
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)]
set libs $::env(TYP_LIBS)
foreach name $hardened_blocks {
  lappend lefs [setting BLOCK_LEF $views/$name/abstract/$name.lef]
  lappend libs [setting BLOCK_LIB $views/$name/abstract/${name}_typ.lib]
}
set inputs [concat $lefs $libs [list $def $sdc $sources $limits]]
if { [llength $hardened_blocks] > 0 } {
  set block_power_file [setting BLOCK_POWER $views/eu_partition/shift_ir/shift_power.txt]
  lappend inputs $block_power_file
}
foreach file $inputs {
  if { ![file readable $file] } { fail_now "cannot read $file" }
}
stamp "level $level, layout $def"
puts "typical corner: [llength $libs] Liberty files (TYP_LIBS)"
puts "feed points: $sources"

# Share the IR target between the levels
# The 3% target holds at 1.25 times shift power, and shift takes the split of the workload's
# limits: each level's ir_drop_pct, at unscaled power, times 1.25. That gives 0.5% inside a
# partition and 2.5% from the bumps to the partitions' pins and the top's cells. The drops of
# the two levels add, so their shares must not exceed the target together.
set target_pct 3.0
proc read_share { file } {
  set share ""
  set section ""
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    regexp {^\s*\[([^\]]+)\]} $line -> section
    if { $section eq "limits" } { regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> share }
  }
  close $channel
  if { $share eq "" } { fail_now "no \[limits\] ir_drop_pct in $file" }
  return $share
}
set split_pct 0.0
foreach file [lsort [glob $root/signoff/*.limits.toml]] {
  set share_pct [expr { [read_share $file] * $power_scale }]
  set split_pct [expr { $split_pct + $share_pct }]
  puts [format "share of %s: %.3f%% at %.2f times shift power" \
    [file rootname [file rootname [file tail $file]]] $share_pct $power_scale]
}
if { $split_pct > $target_pct + 1e-9 } {
  fail_now [format "the levels' shares add up to %.3f%%, over the %.1f%% target" $split_pct $target_pct]
}
set limit_pct [expr { [read_share $limits] * $power_scale }]
puts [format "limit: %.3f%% of the supply at %.2f times shift power (%s)" \
  $limit_pct $power_scale [file tail $limits]]

# Read the feed points of each supply net
set feeds {}
set net ""
set channel [open $sources]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*sources\.(\w+)\s*=} $line -> net] } { continue }
  if { [regexp {^\s*\[\s*"(\w+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\s*\]} $line -> layer x y] && $net ne "" } {
    dict lappend feeds $net [list $layer $x $y]
  }
}
close $channel
if { ![dict exists $feeds VDD] || ![dict exists $feeds VSS] } {
  fail_now "$sources gives no feed points for VDD and VSS"
}
dict for { net points } $feeds {
  puts "  $net: [llength $points] points on [lsort -unique [lmap point $points { lindex $point 0 }]]"
}

# Read the kit and the layout
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both without one, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

read_sdc $sdc
stamp "read [llength [$block getInsts]] instances and the shift constraints"

# Set the shift activity
# Rates are given as densities per time unit of the constraints. OpenROAD's timer did not hold
# an activity per period of a named clock at the top, where clk is the fastest clock, and read
# the scan outputs at some 5e10 transitions a second, which made the top's own cells 1.79 W.
set data_density  [expr { $data_transitions / double($shift_period) }]
set clock_density [expr { $clock_transitions / double($shift_period) }]
set_power_activity -input -density 0
set scan_cells [get_cells -filter "ref_name =~ $scan_masters" *]
if { [llength $scan_cells] == 0 } { fail_now "no scan flops ($scan_masters) in $def" }
set scan_outputs [get_pins -of_objects $scan_cells -filter "direction == output"]
set scan_clocks  [get_pins -of_objects $scan_cells -filter "is_clock == 1"]
set_power_activity -pins $scan_outputs -density $data_density -duty 0.5
set_power_activity -pins $scan_clocks -density $clock_density -duty $clock_duty
puts "scan flops: [llength $scan_cells], outputs at $data_transitions and clocks at $clock_transitions transitions per $shift_period ps shift cycle"

# Hold every SRAM pin but the clock still, since no access is made
set srams [get_cells -filter "ref_name == $sram_master" *]
if { [llength $srams] > 0 } {
  set_power_activity -pins [get_pins -of_objects $srams -filter "is_clock == 0"] -density 0 -duty 0
}

# Hold the group clock network at the shift rate
# The timer propagates activity through the clock muxes and the group clock gates as if their
# held selects and enables were random, which lets clk through the muxes and passes half the
# test_clk edges through each gate. Every cell output that carries a group clock is therefore
# set to one pulse per shift cycle.
set group_clock_names [lmap clock [get_clocks $group_clocks] { get_name $clock }]
if { [llength $group_clock_names] == 0 } { fail_now "no group clocks ($group_clocks) in $sdc" }
set network_pins {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  foreach clock [get_property $pin clocks] {
    if { [get_name $clock] in $group_clock_names } {
      lappend network_pins $pin
      break
    }
  }
}
if { [llength $network_pins] > 0 } {
  set_power_activity -pins $network_pins -density $clock_density -duty $clock_duty
}
puts "group clock network: [llength $network_pins] cell outputs on [join $group_clock_names {, }]"

# Check that the timer holds the densities
# A rate that differs from the one set means the power report does not describe shift.
set seconds_per_unit [sta::time_ui_sta 1.0]
foreach { name pin density } [list "scan output" [lindex $scan_outputs 0] $data_density \
                                   "scan clock" [lindex $scan_clocks 0] $clock_density] {
  set rate [lindex [get_property $pin activity] 0]
  set expected [expr { $density / $seconds_per_unit }]
  puts [format "%s %s: %.4g transitions/s, set %.4g" $name [get_full_name $pin] $rate $expected]
  if { abs($rate - $expected) > 0.01 * $expected } { fail_now "the timer does not hold the $name density" }
}

# Report the shift power of the level's own cells
# A partition's abstract has no power of its own, and its copies are added below.
file mkdir $out_dir
with_output_to_variable text { report_power }
puts $text
if { ![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage own_power] } {
  fail_now "no total in the power report"
}

# List the cells of highest power
report_power -instances [get_cells *] -digits 4 > $out_dir/instances.rpt
set channel [open $out_dir/instances.rpt]
set lines [split [read $channel] \n]
close $channel
puts "highest cells ($out_dir/instances.rpt):"
puts [join [lrange $lines 0 10] \n]

# Charge idle SRAMs their leakage only
# The macro's Liberty charges a full access on every clock edge, chip enable or not.
set cell_power {}
foreach line $lines {
  if { [llength $line] == 5 && [string is double -strict [lindex $line 0]] } {
    dict set cell_power [lindex $line 4] [lrange $line 0 2]
  }
}
set sram_clock_power 0.0
foreach sram $srams {
  set name [get_full_name $sram]
  if { ![dict exists $cell_power $name] } { fail_now "no power of $name in $out_dir/instances.rpt" }
  lassign [dict get $cell_power $name] sram_internal sram_switching sram_leakage
  set sram_clock_power [expr { $sram_clock_power + $sram_internal + $sram_switching }]
  set_pdnsim_inst_power -inst $name -power $sram_leakage
}
set own_power [expr { $own_power - $sram_clock_power }]
puts [format "idle SRAMs: %d, leakage only, %.3f mW of clock-edge power taken off" \
  [llength $srams] [expr { $sram_clock_power * 1e3 }]]
set total_power $own_power
stamp [format "shift power of the level's own cells: %.3f mW" [expr { $own_power * 1e3 }]]

# Add the partitions' shift power at their supply pins
# Each copy draws what its own run measured, spread over its M6 pins.
if { [llength $hardened_blocks] > 0 } {
  set text [read [set channel [open $block_power_file]]]
  close $channel
  if { ![regexp {shift_power_w\s+([0-9.eE+-]+)} $text -> block_power] } {
    fail_now "no shift_power_w in $block_power_file"
  }
  foreach instance $partitions {
    if { [$block findInst $instance] eq "NULL" } { fail_now "$instance is not in $def" }
    set_pdnsim_inst_power -inst $instance -power $block_power
    set total_power [expr { $total_power + $block_power }]
  }
  puts [format "partitions: %d copies at %.3f mW each, from %s" \
    [llength $partitions] [expr { $block_power * 1e3 }] $block_power_file]
}
set channel [open $out_dir/shift_power.txt w]
puts $channel "shift_power_w $total_power"
close $channel
stamp [format "shift power of the level: %.3f mW, scaled by %.2f: %.3f mW" \
  [expr { $total_power * 1e3 }] $power_scale [expr { $total_power * 1e3 * $power_scale }]]

# Read the supply of the typical corner
set channel [open [lindex $::env(TYP_LIBS) 0] rb]
if { [string match *.gz [lindex $::env(TYP_LIBS) 0]] } { zlib push gunzip $channel }
set text [read $channel 100000]
close $channel
if { ![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $text -> supply] } {
  fail_now "no VDD voltage in [lindex $::env(TYP_LIBS) 0]"
}
puts "supply: $supply V"

# Solve each rail from its feed points
# The drop is linear in the current, so the drop at the scaled power is the solved drop
# times the scale.
set failures 0
set worst {}
dict for { net points } $feeds {
  set net_object [$block findNet $net]
  if { $net_object eq "NULL" } { fail_now "no net $net in $def" }
  set ground [expr { [$net_object getSigType] eq "GROUND" }]
  set source_volts [expr { $ground ? 0.0 : $supply }]
  set vsrc $out_dir/$net.vsrc
  set channel [open $vsrc w]
  foreach point $points {
    lassign $point layer x y
    puts $channel "$x, $y, 0.5, $source_volts"
  }
  close $channel
  set voltages $out_dir/$net.voltage.csv
  stamp "solving $net"
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

  # Find the node farthest from the source voltage
  set drop 0.0
  set nodes 0
  set channel [open $voltages]
  gets $channel
  while { [gets $channel line] >= 0 } {
    set volts [lindex [split $line ,] end]
    if { ![string is double -strict $volts] } { continue }
    incr nodes
    set drop [expr { max($drop, abs($volts - $source_volts)) }]
  }
  close $channel
  if { $nodes == 0 } { fail_now "no voltages in $voltages" }
  set drop_pct [expr { 100.0 * $drop / $supply }]
  set scaled_pct [expr { $drop_pct * $power_scale }]
  set verdict [expr { $scaled_pct <= $limit_pct ? "ok" : "over" }]
  if { $verdict ne "ok" } { incr failures }
  puts [format "%s: %d pins, worst drop %.2f mV = %.3f%% at shift power; at %.2f times, %.3f%% against %.3f%% (%s)" \
    $net $nodes [expr { $drop * 1e3 }] $drop_pct $power_scale $scaled_pct $limit_pct $verdict]
  dict set worst $net $scaled_pct
}

# Judge
puts [format "limit: %.3f%% of %.2f V at %.2f times shift power (%s)" \
  $limit_pct $supply $power_scale [file tail $limits]]
if { $failures > 0 } {
  puts "FAIL: $failures rail(s) over the limit"
  exit 1
}
puts "PASS"
