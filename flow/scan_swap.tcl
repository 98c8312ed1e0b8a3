# Scan flop swap

source [file dirname [info script]]/common.tcl

# Scan twin of each flop
# The kit's flops and scan flops both store on QN, so the swap keeps every register's polarity.
set twins { DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
            DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 }

# Find the scan enable
set enable_port [$block findBTerm $scan_enable_port]
if { $enable_port eq "NULL" } { error "no port $scan_enable_port" }
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Swap the flops
set swapped 0
set left {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(DFF|ASYNC)} $master] } { continue }
  set unscanned 0
  foreach pattern $unscanned_flops {
    if { [string match $pattern [$inst getName]] } { set unscanned 1 }
  }
  if { $unscanned } {
    incr kept
  } elseif { [regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(R|L|SL)$} $master -> kind vt] } {
    set twin [[ord::get_db] findMaster "[dict get $twins $kind]_ASAP7_75t_$vt"]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin { D CLK QN } {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for { pin net } $nets {
      if { $net ne "NULL" } { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net

    # Keep the new flop in its placement region
    if { $group ne "NULL" } { $group addInst $scan }
    incr swapped
  } else {
    lappend left "[$inst getName] ($master)"
  }
}
puts "scan flops: $swapped swapped, $kept flops left out by name"

# Every flop must be scanned
if { [llength $left] > 0 } {
  puts [join [lrange $left 0 9] \n]
  error "[llength $left] flops have no scan twin"
}

check_supplies
save_stage
