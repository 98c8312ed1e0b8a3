# Hold fix in narrow setup-hold windows
# Used by the top's timing ECO after flow/hold_fix.tcl, whose hold fix it calls with SL delay cells.

# SL delay cells for branches whose setup and hold leave a narrow window
# Their delays are as read on routed branches of the top's return port at capture FF and func SS,
# derates and wire included: about 2.1 times as slow at SS as at FF, against 2.5 for R.
set window_cells {
  HB1xp67_ASAP7_75t_SL  9 22
  HB2xp67_ASAP7_75t_SL 15 34
  HB3xp67_ASAP7_75t_SL 21 48
  HB4xp67_ASAP7_75t_SL 27 60
}

# Run the hold fix with other delay cells; returns the endpoints still under the margin
proc mend_hold_with { cells margin port_margin rounds } {
  set regular $::delay_cells
  set fallback $::fallback_cells
  set ::delay_cells $cells
  set ::fallback_cells $cells
  mend_hold $margin $port_margin $rounds
  set ::delay_cells $regular
  set ::fallback_cells $fallback
  return [dict keys [hold_misses $margin $port_margin]]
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
