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
proc mend_hold { margin port_margin rounds } {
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
      foreach { master fast slow } $::delay_cells {
        if { $fast >= $need || $master eq [lindex $::delay_cells end-2] } { set cell $master; set cost $slow; break }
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
          foreach { master fast slow } $::fallback_cells {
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
  return $mended
}
