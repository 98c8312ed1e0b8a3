# Synthesis script

proc env_list { name } { return [string trim $::env($name)] }

set top    $::env(DESIGN)
set out    $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Read cells and macros
# The first library sets the time unit, so the macros' views come last.
read_liberty {*}[env_list SYNTH_LIBS]
read_lef {*}[env_list SYNTH_LEFS]
set_dont_use [env_list SYNTH_DONT_USE]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers as written
# The sign-off check follows registers by name, so none is dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Group the cells by module for counts, but optimize across the borders
set_keep_hierarchy -all -across

read_rtl -top $top {*}[env_list SYNTH_RTL]
# The constraints source the sign-off helper for their port budgets.
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths -noattr $out/synth.v
