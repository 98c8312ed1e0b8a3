name,figure,value
eu_partition,bench_pass_rate_pct,100
eu_partition,cell_area_um2,9575.15
eu_partition,core_area_um2,34718.4
eu_partition,die_area_um2,36363.5
eu_partition,excepted_endpoints,0
eu_partition,exceptions,3
eu_partition,hold_slack_ns,0.003379
eu_partition,period_ns,1.176
eu_partition,power_mw,51.0344
eu_partition,setup_slack_ns,0.044577
eu_partition,synth_cells,51084
eu_partition,timed_endpoints,65340
eu_partition,wire_length_um,998911
