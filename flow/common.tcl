# Layout stage set-up

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform  $::env(PLATFORM_DIR)
source [file dirname [info script]]/settings_$level.tcl

set_thread_count $::env(THREADS)

# Corner and hardened blocks
set corner slow
if { [info exists ::env(CORNER)] } { set corner $::env(CORNER) }
set block_lefs {}
set block_libs {}
foreach name $hardened_blocks {
  set views [file dirname $level_dir]/$name/abstract
  lappend block_lefs $views/$name.lef
  lappend block_libs $views/${name}_$corner.lib
}

# Read the kit and the design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $block_lefs] {
  read_lef $lef
}
foreach lib [concat $::env([string toupper $corner]_LIBS) $block_libs] {
  read_liberty $lib
}
if { $::env(IN_DB) ne "" } {
  read_db $::env(IN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set_dont_use $::env(DONT_USE)
source $platform/setRC.tcl

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both without one, which stops the power grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the constraints
# A constraint that names nothing is a fault of the constraints, not a warning.
proc read_constraints { sdc } {
  with_output_to_variable text { read_sdc $sdc }
  puts $text
  set misses [regexp -all -line {^\[?WARNING.*(not found|matched no|no match)} $text]
  if { $misses > 0 } {
    error "$misses constraint(s) in $sdc match nothing"
  }
}
# Routed stages set ::routed_timing and read them once the extracted parasitics are in
# (read_routed in timing.tcl), since the port budgets' reference register is picked from the
# clock arrivals at the moment the constraints are read.
if { ![info exists ::routed_timing] } {
  read_constraints $::env(SDC_FILE)
}

# Stop on unconstrained endpoints
# Scan inputs that are not stitched yet may be exempted by pin pattern.
proc check_constrained { { exempt {} } } {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set open {}
  foreach line [split $text \n] {
    if { ![regexp {^\s+(\S+)$} $line -> pin] } { continue }
    set skip [expr { [info exists ::unread_inputs] && $pin in $::unread_inputs }]
    foreach pattern $exempt {
      if { [string match $pattern $pin] } { set skip 1 }
    }
    if { !$skip } { lappend open $pin }
  }
  if { [llength $open] > 0 } {
    puts [join [lrange $open 0 19] \n]
    error "[llength $open] unconstrained endpoint(s)"
  }
  puts "endpoints: all constrained"
}

# Stop on a supply pin that is not on its net
proc check_supplies { } {
  global_connect
  set open 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni { POWER GROUND } } { continue }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        incr open
        if { $open <= 10 } { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if { $open > 0 } { error "$open supply pin(s) unconnected" }
  puts "supply pins: all connected"
}

# Stop on an illegal macro
# FinFET macros may not turn by 90 degrees, and must sit inside the core on the placement grid.
proc check_macros { } {
  set core [$::block getCoreArea]
  set grid [$::tech getManufacturingGrid]
  set bad 0
  set macros [lsearch -all -inline -not [lmap inst [$::block getInsts] {
    expr { [[$inst getMaster] isBlock] ? $inst : "" } }] {}]
  foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if { $orient ni { R0 MX MY R180 } } {
      puts "illegal macro orientation: $name $orient"; incr bad
    }
    if { ![$inst isFixed] } {
      puts "macro not fixed: $name"; incr bad
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "macro outside the core: $name"; incr bad
    }
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      puts "macro off the manufacturing grid: $name"; incr bad
    }
    foreach other $macros {
      if { $other eq $inst || [$other getName] < $name } { continue }
      set obox [$other getBBox]
      if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
           [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
        puts "macros overlap: $name [$other getName]"; incr bad
      }
    }
  }
  if { $bad > 0 } { error "$bad illegal macro placement(s)" }
  puts "macros: [llength $macros] legal"
}

# Stop on a row without a tap
# Rows under 14 um beside a macro, such as those in channels, have been seen left bare.
proc check_taps { } {
  set tapped {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
      lassign [$inst getLocation] x y
      dict lappend tapped $y $x
    }
  }
  set bare 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set covered 0
    if { [dict exists $tapped [$box yMin]] } {
      foreach x [dict get $tapped [$box yMin]] {
        if { $x >= [$box xMin] && $x < [$box xMax] } { set covered 1; break }
      }
    }
    if { !$covered } { incr bare }
  }
  if { $bare > 0 } { error "$bare rows have no tap" }
  puts "rows: [llength [$::block getRows]], each with a tap"
}

# Save the stage
proc save_stage { } {
  set out $::env(OUT_DB)
  write_db $out
  write_def [file rootname $out].def
  puts "saved $out"
}
