name,figure,value
rxdll,bench_beats_per_cycle,1
rxdll,bench_cycles,3966
rxdll,bench_presentations_per_line,1.01
rxdll,cell_area_um2,6099.63
rxdll,core_area_um2,15163.8
rxdll,die_area_um2,52061
rxdll,excepted_endpoints,192
rxdll,exceptions,13
rxdll,hold_slack_ns,0.009972
rxdll,max_delays_ns,0.888
rxdll,period_ns,0.88888
rxdll,setup_slack_ns,0.023199
rxdll,synth_cells,28372
rxdll,timed_endpoints,33614
rxdll,wire_length_um,477403
rxdll_bank,bench_beats_per_cycle,1
rxdll_bank,bench_cycles,3966
rxdll_bank,bench_presentations_per_line,1.01
rxdll_bank,cell_area_um2,570.53
rxdll_bank,core_area_um2,3478.2
rxdll_bank,die_area_um2,3509.26
rxdll_bank,excepted_endpoints,0
rxdll_bank,exceptions,2
rxdll_bank,hold_slack_ns,0.006134
rxdll_bank,period_ns,0.88888
rxdll_bank,power_mw,20.6434
rxdll_bank,setup_slack_ns,0.016754
rxdll_bank,synth_cells,2793
rxdll_bank,timed_endpoints,3480
rxdll_bank,wire_length_um,22221
