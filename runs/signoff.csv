name,figure,value
figbird_rce,bench_first_beat_cycles,6
figbird_rce,bench_line_rate_pct,100
figbird_rce,bench_longwrite_rate_pct,100
figbird_rce,bench_peak_end_ns,7447.4
figbird_rce,bench_peak_start_ns,5087.4
figbird_rce,cell_area_um2,16398.7
figbird_rce,core_area_um2,39965.5
figbird_rce,die_area_um2,41844.6
figbird_rce,excepted_endpoints,2162
figbird_rce,exceptions,11
figbird_rce,hold_slack_ns,-0.139776
figbird_rce,max_delays_ns,10.943
figbird_rce,period_ns,0.943
figbird_rce,power_mw,110.051
figbird_rce,setup_slack_ns,-0.522087
figbird_rce,synth_cells,96204
figbird_rce,timed_endpoints,115029
figbird_rce,wire_length_um,1.51048e+06
