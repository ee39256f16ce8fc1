name,figure,value
flagtail,bench_bist_cycles,5190
flagtail,bench_cycles,10306
flagtail,bench_cycles_per_tone,41.9
flagtail,bench_slot_cycles,54070
flagtail,bench_virus_det_fraction,1
flagtail,bench_virus_from_ns,15866.7
flagtail,bench_virus_rin_fraction,1
flagtail,bench_virus_to_ns,77446.7
flagtail,cell_area_um2,743792
flagtail,core_area_um2,1.38584e+07
flagtail,die_area_um2,1.39221e+07
flagtail,excepted_endpoints,40
flagtail,exceptions,11
flagtail,hold_slack_ns,0.087271
flagtail,max_delays_ns,5
flagtail,period_ns,7.518
flagtail,power_mw,517.635
flagtail,setup_slack_ns,0.22656
flagtail,synth_cells,13821
flagtail,timed_endpoints,43063
flagtail,wire_length_um,3.02247e+06
lll_engine,bench_bist_cycles,5190
lll_engine,bench_cycles,10306
lll_engine,bench_cycles_per_tone,41.9
lll_engine,bench_slot_cycles,54070
lll_engine,bench_virus_det_fraction,1
lll_engine,bench_virus_from_ns,15866.7
lll_engine,bench_virus_rin_fraction,1
lll_engine,bench_virus_to_ns,77446.7
lll_engine,cell_area_um2,1.06323e+06
lll_engine,core_area_um2,2.65654e+06
lll_engine,die_area_um2,2.6784e+06
lll_engine,excepted_endpoints,12
lll_engine,exceptions,12
lll_engine,hold_slack_ns,0.06836
lll_engine,max_delays_ns,2.5
lll_engine,period_ns,7.518
lll_engine,power_mw,115.23
lll_engine,setup_slack_ns,0.191029
lll_engine,synth_cells,51733
lll_engine,timed_endpoints,39344
lll_engine,wire_length_um,4.71268e+06
