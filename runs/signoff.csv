name,figure,value
dle_source,bench_composite_samples_per_cycle,1
dle_source,bench_latency_cycles,23
dle_source,bench_phase_error_mrad,0.2588
dle_source,bench_sustained_start_ns,30499.8
dle_source,cell_area_um2,622836
dle_source,core_area_um2,2.13286e+06
dle_source,die_area_um2,2.15914e+06
dle_source,excepted_endpoints,0
dle_source,exceptions,4
dle_source,hold_slack_ns,0.143574
dle_source,period_ns,8.5106
dle_source,power_mw,101.917
dle_source,setup_slack_ns,0.636486
dle_source,synth_cells,44325
dle_source,timed_endpoints,13372
dle_source,wire_length_um,1.76051e+06
noumea_dle,bench_composite_samples_per_cycle,1
noumea_dle,bench_latency_cycles,23
noumea_dle,bench_phase_error_mrad,0.2588
noumea_dle,bench_sustained_start_ns,30499.8
noumea_dle,cell_area_um2,625034
noumea_dle,core_area_um2,1.17401e+07
noumea_dle,die_area_um2,1.19103e+07
noumea_dle,excepted_endpoints,410
noumea_dle,exceptions,16
noumea_dle,hold_slack_ns,0.019281
noumea_dle,max_delays_ns,8.5
noumea_dle,period_ns,8.5106
noumea_dle,power_mw,463.833
noumea_dle,setup_slack_ns,0.10784
noumea_dle,synth_cells,36353
noumea_dle,timed_endpoints,26976
noumea_dle,wire_length_um,3.30267e+06
