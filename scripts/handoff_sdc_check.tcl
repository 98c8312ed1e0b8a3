# Read-back check of hand-off constraints

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $::env(OUT_SDC)
set_thread_count $::env(THREADS)
puts "handoff_sdc_check: $level $mode $corner, $sdc alone"

# Refuse a file that reads another
set handle [open $sdc]
set text [read $handle]
close $handle
if { [regexp -line {^\s*source\s} $text] } {
  error "$sdc sources another file"
}

# Read the kit, the routed database, the parasitics and the file alone
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
with_output_to_variable text { read_sdc $sdc }
puts $text
if { [regexp -all -line {^\[?(ERROR|WARNING.*(not found|matched no|no match))} $text] > 0 } {
  error "$sdc names objects that do not exist"
}

# Read the figures of the session that wrote the file
set figures {}
set ports {}
set handle [open $::env(FIGURES)]
foreach line [split [read $handle] \n] {
  if { [lindex $line 0] eq "port" } {
    dict set ports [lindex $line 1] [lrange $line 2 3]
  } elseif { [lindex $line 0] ne "latency" && [llength $line] == 2 } {
    dict set figures {*}$line
  }
}
close $handle
if { [dict size $ports] == 0 } { error "no port figures in $::env(FIGURES)" }

# Compare unconstrained endpoints
set faults 0
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained [regexp -all -line {^\s+\S+$} $text]
puts "unconstrained endpoints: $unconstrained, [dict get $figures unconstrained] with the project's files"
if { $unconstrained != [dict get $figures unconstrained] } { incr faults }

# Compare the slack at every port
set tolerance 0.05
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if { ![dict exists $ports $name] } {
    puts "port $name: no figure from the project's files"
    incr faults
    continue
  }
  foreach side { max min } was [dict get $ports $name] {
    set now [get_property $port slack_$side]
    if { $was eq $now } { continue }
    if { ![string is double -strict $was] || ![string is double -strict $now]
         || [string match -nocase *inf* "$was $now"] } {
      puts "port $name $side: slack $now, $was with the project's files"
      incr faults
      continue
    }
    if { abs($was - $now) > $tolerance } {
      if { $faults < 20 } { puts "port $name $side: slack $now, $was with the project's files" }
      incr faults
    }
  }
}
puts "ports: [dict size $ports] compared"

# Compare the worst slack
foreach side { max min } {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
  set was [dict get $figures worst_$side]
  puts "worst $side slack: $slack, $was with the project's files"
  if { abs($slack - $was) > $tolerance } { incr faults }
}

if { $faults > 0 } { error "handoff_sdc_check: FAIL: $faults difference(s) in $sdc" }
puts "handoff_sdc_check: PASS $sdc"
