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
# transition per shift cycle on average. The SRAMs are idle and only leak.
set data_activity 0.5
set power_scale   1.25
set shift_period  20000

# Count activity against a created clock
# The timer gives the top's generated group clocks no usable period for activity, so the
# top counts against test_clk, of which each group sees one edge pair in five.
set base_clock    [dict get { eu_partition shift_clk splitseq test_clk } $level]
set scan_masters  {SDF*}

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

# Read the level's share of the IR budget
set limit_pct ""
set section ""
set channel [open $limits]
while { [gets $channel line] >= 0 } {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if { $section eq "limits" } { regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct }
}
close $channel
if { $limit_pct eq "" } { fail_now "no \[limits\] ir_drop_pct in $limits" }
puts "limit: $limit_pct% of the supply at shift power ([file tail $limits])"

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
# The clock pins are set as well, since clock gates held open by scan_en pass no clock in
# the timer and would leave their registers without one.
set_power_activity -input -density 0
set scan_cells [get_cells -filter "ref_name =~ $scan_masters" *]
if { [llength $scan_cells] == 0 } { fail_now "no scan flops ($scan_masters) in $def" }
set scan_outputs [get_pins -of_objects $scan_cells -filter "direction == output"]
set scan_clocks  [get_pins -of_objects $scan_cells -filter "is_clock == 1"]
set ratio [expr { [get_property [get_clocks $base_clock] period] / double($shift_period) }]
set_power_activity -pins $scan_outputs -activity [expr { $data_activity * $ratio }] -duty 0.5 -clock $base_clock
set_power_activity -pins $scan_clocks -activity [expr { 2 * $ratio }] -duty 0.1 -clock $base_clock
set srams [get_cells -filter "ref_name == $sram_master" *]
if { [llength $srams] > 0 } {
  set_power_activity -pins [get_pins -of_objects $srams -filter "direction == input"] -density 0 -duty 0
}
puts "scan flops: [llength $scan_cells], outputs at $data_activity and clocks at 2 transitions per $shift_period ps shift cycle"
puts "clock pins: [llength $scan_clocks], activity counted against $base_clock"
puts "idle SRAMs: [llength $srams]"

# Report the shift power of the level's own cells
# The timer spends several minutes here on the kit's state-dependent power tables.
file mkdir $out_dir
with_output_to_variable text { report_power }
puts $text
if { ![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage own_power] } {
  fail_now "no total in the power report"
}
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
  set scaled_limit [expr { $limit_pct * $power_scale }]
  set verdict [expr { $drop_pct <= $limit_pct ? "ok" : "over" }]
  if { $verdict ne "ok" } { incr failures }
  puts [format "%s: %d pins, worst drop %.2f mV = %.3f%% at shift power; at %.2f times, %.3f%% against %.3f%% (%s)" \
    $net $nodes [expr { $drop * 1e3 }] $drop_pct $power_scale $scaled_pct $scaled_limit $verdict]
  dict set worst $net $scaled_pct
}

# Draw the IR map of VDD on M1
# The heat map keeps the first net that it was built for, so only VDD is drawn.
set image $out_dir/${level}_shift_ir.png
gui::set_heatmap IRDrop Net VDD
gui::set_heatmap IRDrop Layer M1
gui::set_heatmap IRDrop rebuild
save_image -resolution [setting RESOLUTION 0.2] \
  -display_option {{Heat Maps/IR Drop} true} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $image
if { ![file exists $image] } { fail_now "no IR map written: $image" }
puts "IR map of VDD: $image"

# Judge
# The level's share of the 3% target is ir_drop_pct at shift power, or 1.25 times that at
# the scaled power.
puts [format "limit: %.2f%% of %.2f V at shift power (%s), %.3f%% at %.2f times" \
  $limit_pct $supply [file tail $limits] [expr { $limit_pct * $power_scale }] $power_scale]
if { $failures > 0 } {
  puts "FAIL: $failures rail(s) over the limit"
  exit 1
}
puts "PASS"
