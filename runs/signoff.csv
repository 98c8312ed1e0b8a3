name,figure,value
eu_partition,bench_direct_turn_rate_pct,100
eu_partition,bench_direct_write_rate_pct,100
eu_partition,bench_partial_rewrite_rate_pct,100
eu_partition,bench_partial_write_rate_free_pct,50
eu_partition,bench_partial_write_rate_pct,40
eu_partition,bench_pass_rate_pct,100
eu_partition,bench_pass_rate_returns_pct,97.6
eu_partition,bench_send_rate_eu0_pct,100
eu_partition,bench_send_rate_eu2_pct,100
eu_partition,bench_thread_switch_rate_pct,100
eu_partition,cell_area_um2,8943.02
eu_partition,core_area_um2,33689.2
eu_partition,die_area_um2,35310.1
eu_partition,excepted_endpoints,0
eu_partition,exceptions,3
eu_partition,hold_slack_ns,0.013884
eu_partition,period_ns,1.176
eu_partition,power_mw,52.5102
eu_partition,setup_slack_ns,0.059641
eu_partition,synth_cells,46968
eu_partition,timed_endpoints,61584
eu_partition,wire_length_um,904375
splitseq,bench_direct_turn_rate_pct,100
splitseq,bench_direct_write_rate_pct,100
splitseq,bench_partial_rewrite_rate_pct,100
splitseq,bench_partial_write_rate_free_pct,50
splitseq,bench_partial_write_rate_pct,40
splitseq,bench_pass_rate_pct,100
splitseq,bench_pass_rate_returns_pct,97.6
splitseq,bench_send_rate_eu0_pct,100
splitseq,bench_send_rate_eu2_pct,100
splitseq,bench_thread_switch_rate_pct,100
splitseq,cell_area_um2,10053.8
splitseq,core_area_um2,229088
splitseq,die_area_um2,239125
splitseq,excepted_endpoints,276
splitseq,exceptions,15
splitseq,hold_slack_ns,0.004996
splitseq,max_delays_ns,11.176
splitseq,period_ns,1.176
splitseq,power_mw,234.68
splitseq,setup_slack_ns,0
splitseq,synth_cells,29857
splitseq,timed_endpoints,103567
splitseq,wire_length_um,1.27279e+06
