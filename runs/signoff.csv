name,figure,value
hsdsch_enc,bench_six_cell_cycles,50047
hsdsch_enc,bench_virus_cycles,36163
hsdsch_enc,bench_virus_harq_reads,148
hsdsch_enc,bench_virus_harq_writes,252
hsdsch_enc,bench_virus_window_end_ns,201561
hsdsch_enc,bench_virus_window_start_ns,154144
hsdsch_enc,cell_area_um2,1.64081e+06
hsdsch_enc,core_area_um2,1.64918e+07
hsdsch_enc,die_area_um2,1.66719e+07
hsdsch_enc,excepted_endpoints,476
hsdsch_enc,exceptions,17
hsdsch_enc,hold_slack_ns,0.049617
hsdsch_enc,max_delays_ns,73.966
hsdsch_enc,multicycles,3
hsdsch_enc,period_ns,11.322
hsdsch_enc,power_mw,105.952
hsdsch_enc,setup_slack_ns,1.6483
hsdsch_enc,synth_cells,69389
hsdsch_enc,timed_endpoints,123888
hsdsch_enc,wire_length_um,8.2156e+06
