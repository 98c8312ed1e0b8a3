# Hold fix on each endpoint's own branch
# Shared by the hold recovery and the timing ECO. Each endpoint below its margin gets one delay
# cell a round, at the input pin on its earliest path nearest the endpoint that has the setup room
# for it at every scene. The caller legalizes and routes the new cells, whose names start with
# hold_fix.

# Delay cells with their fast- and slow-corner delays (ps) as the recovery uses them
set delay_cells {
  HB1xp67_ASAP7_75t_R 12 30
  HB2xp67_ASAP7_75t_R 18 45
  HB3xp67_ASAP7_75t_R 30 80
  HB4xp67_ASAP7_75t_R 40 120
}

# Smaller cells for a branch without setup room for the one its miss asks for, fastest Vt last
# Their delays fall less from the slow to the fast corner than the regular HB cells', so they buy more
# hold for the setup that they cost. At the top's ALU issue-ready feedthroughs the window was 24.6 ps
# of setup room at func SS for 4.7 ps of hold at capture FF, which no regular cell fits.
set fallback_cells {
  HB1xp67_ASAP7_75t_L  11 21
  HB1xp67_ASAP7_75t_SL 10 18
}

# SL delay cells for branches whose setup and hold leave a narrow window
# Their delays are as read on routed branches of the top's return port at capture FF and func SS,
# derates and wire included: about 2.1 times as slow at SS as at FF, against 2.5 for R.
set window_cells {
  HB1xp67_ASAP7_75t_SL  9 22
  HB2xp67_ASAP7_75t_SL 15 34
  HB3xp67_ASAP7_75t_SL 21 48
  HB4xp67_ASAP7_75t_SL 27 60
}

proc number { value } {
  return [expr { [string is double -strict $value] ? $value : 1e9 }]
}

proc setup_room { pin } {
  set room 1e9
  foreach scene $::scenes {
    set_scene $scene
    set room [expr { min($room, [number [get_property $pin slack_max]]) }]
  }
  set_scene [lindex $::scenes 0]
  return $room
}

# Endpoints under the margin at any scene; a path from an input port counts port_margin worse
proc hold_misses { margin port_margin } {
  set worst {}
  foreach scene $::scenes {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max [expr { $margin + $port_margin }] \
                   -group_path_count 5000 -endpoint_path_count 1] {
      set name [get_full_name [$end pin]]
      set slack [$end slack]
      if { [[[lindex [$end points] 0] pin] is_top_level_port] } {
        set slack [expr { $slack - $port_margin }]
      }
      if { $slack >= $margin } { continue }
      if { ![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0] } {
        dict set worst $name [list $slack $end]
      }
    }
  }
  return $worst
}

# Insert the rounds' delay cells; returns the number inserted
# Every choice of a round is made on the same timing, so the setup rooms are read without an
# update between them. A pin takes at most one cell a round.
proc mend_hold { margin port_margin rounds { cells "" } { fallbacks "" } } {
  if { $cells eq "" } { set cells $::delay_cells }
  if { $fallbacks eq "" } { set fallbacks $::fallback_cells }
  set mended 0
  set unmended {}
  for { set round 1 } { $round <= $rounds } { incr round } {
    set misses [hold_misses $margin $port_margin]
    puts "hold fix round $round: [dict size $misses] endpoints under $margin ps"
    if { [dict size $misses] == 0 } { break }
    set buffered {}
    set unmended {}
    dict for { name miss } $misses {
      lassign $miss slack end
      set need [expr { $margin - $slack }]
      set cell ""
      foreach { master fast slow } $cells {
        if { $fast >= $need || $master eq [lindex $cells end-2] } { set cell $master; set cost $slow; break }
      }
      set points [lreverse [lrange [$end points] 1 end]]
      set done 0
      foreach point $points {
        set pin [$point pin]
        if { [get_property $pin direction] ne "input" || [dict exists $buffered [get_full_name $pin]] } { continue }
        # Only a gate's input or the endpoint itself, never a clock pin
        if { $pin ne [$end pin] } {
          set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
          if { [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } { continue }
        }
        set room [setup_room $pin]
        set choice ""
        if { $room >= $cost + 5.0 } {
          set choice $cell
        } else {
          foreach { master fast slow } $fallbacks {
            if { $room >= $slow + 5.0 } { set choice $master; break }
          }
        }
        if { $choice eq "" } { continue }
        dict set buffered [get_full_name $pin] [list $choice $pin]
        set done 1
        break
      }
      if { !$done } { lappend unmended $name }
    }
    dict for { name choice } $buffered {
      lassign $choice cell pin
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_fix -net_name hold_fix_net
      incr mended
    }
    puts "hold fix round $round: [dict size $buffered] delay cells, [llength $unmended] endpoints without setup room"
  }
  puts "hold fix: $mended delay cells in all, endpoints left: [lrange $unmended 0 9]"
  set ::hold_unmended $unmended
  return $mended
}

# Same-footprint twins of the delay cells in the fastest Vt
# The kit draws each HB cell alike in R, L and SL. With a typical load, SL's slow-corner delay is
# 1.65 times its fast-corner one, against 1.78 for L and 1.97 for R (HB3), so a chain of SL cells
# keeps more hold at the fast corner for the setup that it costs at the slow one. At the top's
# return-port registers the R chains that hold repair had built left setup at func SS 10.8 ps short,
# on registers whose hold at capture FF had 13.5 ps to spare, while their neighbours missed hold
# by 3.2 ps with 18.4 ps of setup room, which no R cell fits.
proc fastest_twin { master } {
  if { [regexp {^(HB[0-9]xp67_ASAP7_75t)_(R|L)$} $master -> base vt] } { return ${base}_SL }
  return ""
}

# Put the fastest twin in place of every delay cell on the worst path of each endpoint
# side is max (the worst setup path at the slow scenes) or min (the worst hold path at any scene).
proc swap_path_cells { ends side } {
  set swapped 0
  foreach name $ends {
    set pin [get_pins $name]
    set worst ""
    foreach scene $::scenes {
      if { $side eq "max" && ![string match *_slow $scene] } { continue }
      set paths [find_timing_paths -path_delay $side -scenes $scene -to $pin -group_path_count 1]
      if { [llength $paths] == 0 } { continue }
      set path [lindex $paths 0]
      if { $worst eq "" || [$path slack] < [$worst slack] } { set worst $path }
    }
    if { $worst eq "" } { continue }
    foreach point [$worst points] {
      set inst [[$point pin] instance]
      if { $inst eq "NULL" || $inst eq "" } { continue }
      set db_inst [sta::sta_to_db_inst $inst]
      if { $db_inst eq "NULL" } { continue }
      set twin [fastest_twin [[$db_inst getMaster] getName]]
      if { $twin eq "" } { continue }
      replace_cell [get_full_name $inst] $twin
      incr swapped
    }
  }
  return $swapped
}

# Endpoints below a setup margin at any slow scene
proc setup_misses { margin } {
  set found {}
  foreach scene $::scenes {
    if { ![string match *_slow $scene] } { continue }
    foreach end [find_timing_paths -path_delay max -scenes $scene -slack_max $margin \
                   -group_path_count 5000 -endpoint_path_count 1] {
      dict set found [get_full_name [$end pin]] 1
    }
  }
  return [dict keys $found]
}
