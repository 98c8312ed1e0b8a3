# Hand-off constraints of one mode and corner

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT_SDC)
set_thread_count $::env(THREADS)
puts "handoff_sdc: $level $mode $corner"

# Read the kit, the routed database and this corner's parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Read the project's constraints with the clock tree built
# The port budgets then count from a register nearest the mean clock arrival of this corner.
set ::clock_tree_built 1
with_output_to_variable text { read_sdc $::env(SDC_FILE) }
puts $text
if { [regexp -all -line {^\[?WARNING.*(not found|matched no|no match)} $text] > 0 } {
  error "constraints in $::env(SDC_FILE) match nothing"
}

# Write them as the timer holds them
set raw $out.raw
write_sdc -no_timestamp -digits 4 $raw
set handle [open $raw]
set lines [split [read $handle] \n]
close $handle
file delete $raw

# Measure the clock arrival at each reference register
proc reference_arrival { pin clock } {
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    error "no rising arrival of $clock at $pin"
  }
  return [list [expr { $early - $edge }] [expr { $late - $edge }]]
}

set references {}
set body {}
foreach line $lines {
  if { [regexp {^# (generated-by|libraries):} $line] } { continue }
  lappend body $line
  set pattern {\-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]}
  if { [regexp $pattern $line -> clock pin] && ![dict exists $references $clock $pin] } {
    dict set references $clock $pin [reference_arrival $pin $clock]
  }
}

# Measure the mean clock arrival at the registers of every clock
set latencies {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set latencies $name [mean_clock_arrival $name]
}

# Measure the clock arrival at the clock pins of hardened blocks
set block_pins {}
foreach pattern $::env(BLOCK_CLOCK_PINS) {
  foreach pin [get_pins $pattern] {
    dict for { clock mean } $latencies {
      with_output_to_variable text { report_arrival -digits 4 $pin }
      set head "($clock ^) r "
      set at [string first $head $text]
      if { $at >= 0 && [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] == 2 } {
        set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
        dict set block_pins [get_full_name $pin] $clock [list [expr { $early - $edge }] [expr { $late - $edge }]]
      }
    }
  }
}

# Write the file with its source and the clock arrivals
# The reference pins stay as they are. A number in their place would lose the reconvergence
# credit of output paths and the -ignore_clock_latency of the crossing bounds.
set handle [open $out w]
puts $handle "# $level constraints, $mode mode, $corner corner"
puts $handle "#"
puts $handle "# Written by scripts/handoff_sdc.tcl from $::env(SDC_FILE) on $::env(SOURCE)."
puts $handle "# Port delays count from the clock arrival at the reference register of their clock, chosen"
puts $handle "# as the register nearest the mean arrival at this corner. Its arrival in this layout, with"
puts $handle "# this corner's parasitics and the 5% derates, and the mean arrival over every register of"
puts $handle "# the clock (midway between early and late), in ps:"
puts $handle "#"
puts $handle [format "# %-15s %9s %9s %9s  %s" clock early late mean "reference register"]
dict for { clock mean } $latencies {
  if { ![dict exists $references $clock] } {
    if { $mean == 0.0 } {
      puts $handle [format "# %-15s %9s %9s %9s  %s" $clock - - - "none, it reaches no register in this mode"]
    } else {
      puts $handle [format "# %-15s %9s %9s %9.2f  %s" $clock - - $mean "none, no port counts from it"]
    }
    continue
  }
  dict for { pin arrival } [dict get $references $clock] {
    puts $handle [format "# %-15s %9.2f %9.2f %9.2f  %s" $clock {*}$arrival $mean $pin]
  }
}
if { [dict size $block_pins] > 0 } {
  puts $handle "#"
  puts $handle "# Clock arrival at the clock pins of the hardened blocks, in ps:"
  puts $handle "#"
  puts $handle [format "# %-15s %9s %9s  %s" clock early late pin]
  dict for { pin clocks } $block_pins {
    dict for { clock arrival } $clocks {
      puts $handle [format "# %-15s %9.2f %9.2f  %s" $clock {*}$arrival $pin]
    }
  }
}
puts $handle [join $body \n]
close $handle
puts "handoff_sdc: wrote $out"

# Record the figures that the read-back check compares
set figures $::env(FIGURES)
set handle [open $figures w]
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
puts $handle "unconstrained [regexp -all -line {^\s+\S+$} $text]"
foreach side { max min } {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
  puts $handle "worst_$side $slack"
}
dict for { clock mean } $latencies {
  puts $handle "latency $clock [format %.2f $mean]"
}
dict for { pin clocks } $block_pins {
  dict for { clock arrival } $clocks {
    puts $handle "block_pin $pin $clock [format "%.2f %.2f" {*}$arrival]"
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  puts $handle "port $name [get_property $port slack_max] [get_property $port slack_min]"
}
close $handle
puts "handoff_sdc: figures in $figures"
