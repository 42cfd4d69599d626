name,figure,value
figbird_rce,bench_first_beat_cycles,6
figbird_rce,bench_line_rate_pct,100
figbird_rce,bench_longwrite_rate_pct,100
figbird_rce,bench_peak_end_ns,7476.7
figbird_rce,bench_peak_start_ns,5116.7
figbird_rce,cell_area_um2,18171
figbird_rce,core_area_um2,39965.5
figbird_rce,die_area_um2,41844.6
figbird_rce,excepted_endpoints,316
figbird_rce,exceptions,10
figbird_rce,hold_slack_ns,0.003209
figbird_rce,max_delays_ns,0.943
figbird_rce,period_ns,0.943
figbird_rce,power_mw,118.259
figbird_rce,setup_slack_ns,-0.083675
figbird_rce,synth_cells,101123
figbird_rce,timed_endpoints,124851
figbird_rce,wire_length_um,1.49778e+06
