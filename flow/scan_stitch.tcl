# Scan chain stitching

source [file dirname [info script]]/common.tcl

set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL" } { continue }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
if { $count < $scan_chains } { error "$count scan flops for $scan_chains chains" }
puts "scan flops: $count"

# Order one strip of flops
# Flops go away from the scan pins in bands up one half of the strip and come back down
# the other half, so that both ends of the chain lie near the edge that holds the pins.
# Coordinates are taken along the strip (a) and across it (b).
proc band_order { flops band descending } {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr { int([lindex $flop 2] / $band) }] $flop
  }
  set order {}
  set turn 0
  foreach key [lsort -integer {*}[expr { $descending ? "-decreasing" : "" }] [dict keys $rows]] {
    set sense [expr { $turn % 2 ? "-decreasing" : "-increasing" }]
    lappend order {*}[lsort -real $sense -index 1 [dict get $rows $key]]
    incr turn
  }
  return $order
}

# Split the flops into strips of equal count
# Strips run away from the scan pins: north from the south edge, east from the west edge.
if { $scan_pin_edge eq "west" } {
  set flops [lmap flop $flops { lassign $flop inst x y; list $inst $y $x }]
}
set across [lsort -real -index 1 $flops]
set chains {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set first [expr { $chain * $count / $scan_chains }]
  set last  [expr { ($chain + 1) * $count / $scan_chains - 1 }]
  set strip [lrange $across $first $last]
  set middle [expr { [llength $strip] / 2 }]
  set order [concat [band_order [lrange $strip 0 [expr { $middle - 1 }]] $scan_band_height 0] \
                    [band_order [lrange $strip $middle end] $scan_band_height 1]]

  # Keep a synchronizer's first stage off the chain's end
  set end [lindex $order end 0]
  if { [string match $sync_first_stage [$end getName]] } {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  lappend chains [lmap flop $order { lindex $flop 0 }]
}

# Return the net on a pin, making one if it has none
proc pin_net { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Remove a net that drives nothing, with the cells that only drive it
proc remove_dangling { net } {
  if { [llength [$net getBTerms]] > 0 } { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { return }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dangling $input }
  }
}

# Stitch each chain from its scan input to its scan output
# The kit's scan flops give only QN, so each flop shifts in the complement of its
# predecessor's value, and a pattern must allow for that inversion.
set report [open $level_dir/chains.txt w]
set index $scan_chain_first
set link 0
foreach chain $chains {
  set in_port  [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } { error "chain $index has no scan ports" }

  set net [$in_port getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $in_port connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if { [$si getNet] ne "NULL" } { $si disconnect }
    $si connect $net
    set net [pin_net [$inst findITerm QN] "scan_chain${index}_[incr link]"]
  }

  # Replace the constant on the scan output
  set old [$out_port getNet]
  if { $old ne "NULL" } {
    $out_port disconnect
    remove_dangling $old
  }
  $out_port connect $net

  puts $report "chain $index length [llength $chain] in [$in_port getName] out [$out_port getName]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts "chain $index: [llength $chain] flops"
  incr index
}
close $report

# Lockup latches between partitions
# Each crossing from one partition's chain into the next gets a latch that is transparent
# while the launching partition's clock is low, so the receiving group, which shifts on
# another test-clock edge, always samples a settled bit.
if { [info exists lockup_master] } {
  set latch [[ord::get_db] findMaster $lockup_master]
  set added 0
  foreach launch [lrange $partitions 0 end-1] capture [lrange $partitions 1 end] {
    set from [$block findInst $launch]
    set to   [$block findInst $capture]
    set clock [[$from findITerm clk] getNet]
    set box_from [$from getBBox]
    set box_to   [$to getBBox]
    set x [expr { ([$box_from xMax] + [$box_to xMin]) / 2 }]
    set y [expr { [$box_from yMin] - round(2.0 * $dbu) }]
    for { set channel 0 } { $channel < 6 } { incr channel } {
      set pin [$to findITerm "scan_in\[$channel\]"]
      set net [$pin getNet]
      if { $net eq "NULL" } { error "$capture scan_in\[$channel\] is unconnected" }
      set name "lockup_${launch}_$channel"
      set inst [odb::dbInst_create $block $latch $name]
      set out [odb::dbNet_create $block "${name}_q"]
      $pin disconnect
      $pin connect $out
      [$inst findITerm D] connect $net
      [$inst findITerm Q] connect $out
      [$inst findITerm CLK] connect $clock
      $inst setLocation $x [expr { $y - $channel * round(0.27 * $dbu) }]
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  puts "lockup latches: $added"
}

# Buffer the scan enable and the chains
estimate_parasitics -placement
repair_design
set enable_net [[$block findBTerm $scan_enable_port] getNet]
puts "scan enable: [llength [$enable_net getITerms]] loads on the port net after buffering"

check_constrained
check_supplies
check_macros

write_verilog $level_dir/6_stitch.v
save_stage
