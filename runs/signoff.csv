name,figure,value
pws,bench_beats_per_cycle,1
pws,bench_stamps_per_cycle,1
pws,cell_area_um2,7772.86
pws,core_area_um2,22416.8
pws,die_area_um2,23788.4
pws,die_aspect,1.79812
pws,excepted_endpoints,0
pws,exceptions,4
pws,hold_slack_ns,0.000563
pws,period_ns,1.111
pws,power_mw,188.71
pws,setup_slack_ns,0.015036
pws,synth_cells,48564
pws,timed_endpoints,35378
pws,wire_length_um,429480
pws-core_disable,bench_beats_per_cycle,1
pws-core_disable,bench_stamps_per_cycle,1
pws-core_disable,cell_area_um2,7785.47
pws-core_disable,core_area_um2,22416.8
pws-core_disable,die_area_um2,23788.4
pws-core_disable,die_aspect,1.79812
pws-core_disable,excepted_endpoints,0
pws-core_disable,exceptions,4
pws-core_disable,hold_slack_ns,0.000512
pws-core_disable,period_ns,1.111
pws-core_disable,power_mw,188.722
pws-core_disable,setup_slack_ns,0.001515
pws-core_disable,synth_cells,48681
pws-core_disable,timed_endpoints,35410
pws-core_disable,wire_length_um,430933
