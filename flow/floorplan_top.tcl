# Top floorplan

source [file dirname [info script]]/common.tcl

set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { double($value) / $::dbu }] }
proc snap { value step } { return [expr { round(ceil($value / $step - 1e-9)) * $step }] }

# Partition origins sit on a common multiple of the site and the M5 pitch, so that
# the partitions' ALU pins stay on the top's tracks.
set site_width 0.054
set row_height 0.27
set grid       0.432

# Find the partitions and the SRAMs
set blocks {}
foreach name $partitions {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } { error "no partition $name" }
  lappend blocks $inst
}
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } { lappend srams $inst }
}
if { [llength $srams] != 2 } { error "[llength $srams] instruction-buffer SRAMs, not 2" }
set partition_width  [um [[[lindex $blocks 0] getMaster] getWidth]]
set partition_height [um [[[lindex $blocks 0] getMaster] getHeight]]
set sram_width  [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
puts [format "partition %.3f x %.3f um, SRAM %.3f x %.3f um" $partition_width $partition_height $sram_width $sram_height]

# Size the outline
# The partitions and their channels set the width, and the spine, the partitions and the
# ALU strip set the height.
set pitch       [snap [expr { $partition_width + $channel_width }] $grid]
set core_width  [snap [expr { 3 * $pitch + $partition_width }] $site_width]
set core_height [snap [expr { $spine_height + $partition_height + $alu_strip }] $row_height]
set die_width   [expr { $core_width + 2 * $core_margin }]
set die_height  [expr { $core_height + 2 * $core_margin }]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, ratio %.2f:1, channels %.3f um" \
  $core_width $core_height $die_width $die_height [expr { $die_width / $die_height }] \
  [expr { $pitch - $partition_width }]]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $core_margin + $core_width }] [expr { $core_margin + $core_height }]]
source $platform/openRoad/make_tracks.tcl

# Place the partitions in a row on the north, u_eu0 at the west
set partition_y [snap [expr { $core_margin + $spine_height }] $row_height]
set x $core_margin
foreach inst $blocks {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
  set x [expr { $x + $pitch }]
}

# Keep the channels between partitions plain
# They carry routes only, so the rows are cut out of them up to the ALU strip.
set channels {}
foreach west [lrange $blocks 0 end-1] east [lrange $blocks 1 end] {
  lappend channels [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set segments [list [list [$box xMin] [$box xMax]]]
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    if { [$box yMax] <= $cy0 || [$box yMin] >= $cy1 } { continue }
    set kept {}
    foreach segment $segments {
      lassign $segment sx0 sx1
      if { $cx1 <= $sx0 || $cx0 >= $sx1 } { lappend kept $segment; continue }
      if { $cx0 > $sx0 } { lappend kept [list $sx0 $cx0] }
      if { $cx1 < $sx1 } { lappend kept [list $cx1 $sx1] }
    }
    set segments $kept
  }
  if { [llength $segments] == 1 } { continue }
  set name [$row getName]
  set row_site [$row getSite]
  set step [$row getSpacing]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach segment $segments {
    lassign $segment sx0 sx1
    set sites [expr { ($sx1 - $sx0) / $step }]
    if { $sites > 0 } {
      set start [expr { $sx1 - $sites * $step }]
      odb::dbRow_create $block ${name}_[incr index] $row_site $start $y $orient HORIZONTAL $sites $step
    }
  }
  incr cut
}
puts "rows cut at the channels: $cut"

# Place the instruction buffer at the west end of the spine
# The two SRAMs face each other across a channel for their address and data flops, as in the partition.
set first  [lindex $srams 0]
set second [lindex $srams 1]
if { [string match $low_half_pattern [$second getName]] } {
  lassign [list $second $first] first second
}
set sram_x [snap [expr { $core_margin + $sram_west_room }] $site_width]
set sram_y $core_margin
place_macro -macro_name [$first getName] -location [list $sram_x $sram_y] -orientation MY
place_macro -macro_name [$second getName] -location [list [expr { $sram_x + $sram_width + $pair_channel }] $sram_y] -orientation R0
set sram_east [expr { $sram_x + 2 * $sram_width + $pair_channel }]
check_macros

# Find the registers at a port
# A port register's D or QN is on the port's net, or one buffer or inverter away from it.
proc port_registers { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } { return {} }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
      foreach other [[$iterm getInst] getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net } { lappend nets [$other getNet] }
      }
    }
  }
  set flops {}
  foreach each $nets {
    foreach iterm [$each getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if { $pin in { D QN } && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } { lappend flops $inst }
    }
  }
  return $flops
}

# Keep the data-port registers in a strip above their pins
set span_x0 [expr { round(($die_width * (1 - $data_port_span) / 2) * $dbu) }]
set span_x1 [expr { round(($die_width * (1 + $data_port_span) / 2) * $dbu) }]
set strip_y0 [expr { round($core_margin * $dbu) }]
set strip_y1 [expr { round(($core_margin + $pin_strip_height) * $dbu) }]
set region [odb::dbRegion_create $block port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $span_x0 $strip_y0 $span_x1 $strip_y1
set group [odb::dbGroup_create $region port_registers]
set members 0
foreach bterm [$block getBTerms] {
  if { ![string match $port_register_pins [$bterm getName]] } { continue }
  foreach inst [port_registers $bterm] {
    if { [$inst getGroup] eq "NULL" } { $group addInst $inst; incr members }
  }
}
puts "region port_registers: $members registers"

# Keep spine logic in its regions
# The west region spans the spine, the EU regions its north half and the data-port region
# its south half above the port registers.
set spine_bottom [expr { round($core_margin * $dbu) }]
set spine_top    [expr { round(($partition_y - $partition_halo) * $dbu) }]
set spine_middle [expr { ($spine_bottom + $spine_top) / 2 }]
set west_end     [expr { round(($core_margin + $west_region_width) * $dbu) }]
foreach { name patterns where } $spine_regions {
  if { $where eq "west" } {
    set box [list [expr { round($core_margin * $dbu) }] $spine_bottom $west_end $spine_top]
  } elseif { $where eq "centre" } {
    set box [list [expr { round(($die_width / 2 - $centre_region_half) * $dbu) }] $strip_y1 \
                  [expr { round(($die_width / 2 + $centre_region_half) * $dbu) }] $spine_middle]
  } elseif { [regexp {^under(\d)$} $where -> index] } {
    set outline [[lindex $blocks $index] getBBox]
    set box [list [expr { max([$outline xMin], $west_end) }] $spine_middle [$outline xMax] $spine_top]
  } else {
    error "region $name: unknown place $where"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] && [$inst getGroup] eq "NULL" } {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if { $members == 0 } { error "region $name holds no cell" }
  lassign $box x0 y0 x1 y1
  puts [format "region %s: %d cells in (%.1f %.1f) to (%.1f %.1f) um" $name $members [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Spread pins along one edge
# Positions run from start to end on the layer's tracks, which start 0.012 um in on M4 and M5.
proc spread_pins { names layer edge start end } {
  global die_width die_height pin_depth
  if { [llength $names] == 0 } { return }
  set tech_layer [$::tech findLayer $layer]
  set pitch  [expr { [$tech_layer getPitch] / double($::dbu) }]
  set width  [expr { [$tech_layer getWidth] / double($::dbu) }]
  set offset 0.012
  set step [expr { ($end - $start) / double([llength $names] + 1) }]
  if { $step < $pitch } { error "$edge edge: [llength $names] pins do not fit between $start and $end" }
  set index 0
  foreach name $names {
    incr index
    set along [expr { $offset + round(($start + $index * $step - $offset) / $pitch) * $pitch }]
    switch $edge {
      south { set location [list $along [expr { $pin_depth / 2 }]] }
      north { set location [list $along [expr { $die_height - $pin_depth / 2 }]] }
      west  { set location [list [expr { $pin_depth / 2 }] $along] }
    }
    set size [expr { $edge eq "west" ? [list $pin_depth $width] : [list $width $pin_depth] }]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "%s edge: %d pins from %.2f to %.2f um" $edge [llength $names] $start $end]
}

# Collect the pins of a list of patterns, in pattern order
proc pins_of { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block getBTerms] {
      if { [string match $pattern [$bterm getName]] && [lsearch -exact $::placed [$bterm getName]] < 0 } {
        lappend group [$bterm getName]
        lappend ::placed [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set placed {}

# ALU pins, each straight above its partition's pin
set alu_count 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^alu(\d)_(.*)$} [$bterm getName] -> eu rest] } { continue }
  set inst [lindex $blocks $eu]
  set iterm [$inst findITerm alu_$rest]
  if { $iterm eq "NULL" } { error "[$inst getName] has no pin alu_$rest" }
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set width [um [[$tech findLayer $alu_pin_layer] getWidth]]
  place_pin -pin_name [$bterm getName] -layer $alu_pin_layer \
    -location [list $x [expr { $die_height - $pin_depth / 2 }]] -pin_size [list $width $pin_depth] -force_to_die_boundary
  lappend placed [$bterm getName]
  incr alu_count
}
puts "north edge: $alu_count ALU pins above their partitions"

# South edge: fill under the instruction buffer, the data port at the centre
spread_pins [pins_of $south_west] $pin_layer south $core_margin $sram_east
spread_pins [pins_of $south_pins] $pin_layer south [um $span_x0] [um $span_x1]

# West edge: dispatch, APB and test beside the spine, north to south
set names [pins_of $west_pins]
spread_pins [lreverse $names] $west_pin_layer west $core_margin [expr { $core_margin + $spine_height }]

set unplaced [expr { [llength [$block getBTerms]] - [llength $placed] }]
if { $unplaced > 0 } { error "$unplaced pins belong to no edge" }

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo
check_taps

# Place a cluster of cells as fixed cells
# The cells are laid west to east in rows of the given width, centred on x and starting in the first
# row at or above y, around the taps and anything else already placed.
proc place_cluster { insts x y width } {
  set dbu $::dbu
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= round($y * $dbu) } { lappend rows [list [$box yMin] $row] }
  }
  set rows [lsort -integer -index 0 $rows]
  set x0 [expr { round(($x - $width / 2.0) * $dbu) }]
  set x1 [expr { round(($x + $width / 2.0) * $dbu) }]
  set pending $insts
  foreach entry $rows {
    if { [llength $pending] == 0 } { break }
    set row [lindex $entry 1]
    set box [$row getBBox]
    set step [$row getSpacing]
    set taken {}
    foreach other [$::block getInsts] {
      if { [$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED" } { continue }
      set obox [$other getBBox]
      if { [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax] } { continue }
      lappend taken [list [$obox xMin] [$obox xMax]]
    }
    set cursor [expr { [$box xMin] + max(0, ($x0 - [$box xMin] + $step - 1) / $step) * $step }]
    while { [llength $pending] > 0 } {
      set inst [lindex $pending 0]
      set cell_width [[$inst getMaster] getWidth]
      set moved 1
      while { $moved } {
        set moved 0
        foreach span $taken {
          lassign $span sx0 sx1
          if { $cursor < $sx1 && $cursor + $cell_width > $sx0 } {
            set cursor [expr { [$box xMin] + (($sx1 - [$box xMin] + $step - 1) / $step) * $step }]
            set moved 1
          }
        }
      }
      if { $cursor + $cell_width > min($x1, [$box xMax]) } { break }
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [$box yMin]
      $inst setPlacementStatus FIRM
      lappend taken [list $cursor [expr { $cursor + $cell_width }]]
      set cursor [expr { $cursor + $cell_width + $step }]
      set pending [lrange $pending 1 end]
    }
  }
  if { [llength $pending] > 0 } { error "[llength $pending] cells found no room near ($x $y)" }
}

proc find_cells { patterns } {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach inst [$::block getInsts] {
      if { [string match $pattern [$inst getName]] && [lsearch -exact $found $inst] < 0 } { lappend group $inst }
    }
    if { [llength $group] == 0 } { error "no cell matches $pattern" }
    lappend found {*}[lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $group]
  }
  return $found
}

# Fix the clock hub just north of the clk pin
# The clock multiplexers of the top and the partitions, the group clock gates and the ring that
# enables them sit together, so that clk and the test clock reach every partition and the top's
# register tree through the same cells.
set clock_box [[$block findBTerm clk] getBBox]
set hub_x [um [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2 }]]
set hub_cells [find_cells $clock_hub_cells]
place_cluster $hub_cells $hub_x [expr { $core_margin + $pin_strip_height }] $hub_width
puts [format "clock hub: %d cells fixed at x %.1f um" [llength $hub_cells] $hub_x]

# Fix the APB clock multiplexer beside the pclk pin
# The APB registers sit at the west, so pclk stays there and only the top's test clock is carried
# west from the hub.
set apb_box [[$block findBTerm pclk] getBBox]
set apb_cells [find_cells $apb_clock_cells]
place_cluster $apb_cells [expr { $core_margin + $apb_mux_offset }] [um [$apb_box yMin]] $hub_width
puts [format "APB clock multiplexer: %d cells fixed by pclk at y %.1f um" [llength $apb_cells] [um [$apb_box yMin]]]

# Report the utilization
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni { CORE_WELLTAP ENDCAP } } {
    set used [expr { $used + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
puts [format "utilization %.1f%% (cells and macros over the core)" [expr { 100 * $used / ($core_width * $core_height) }]]

save_stage
