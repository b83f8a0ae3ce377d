name,figure,value
rxdll_bank,bench_beats_per_cycle,1
rxdll_bank,bench_cycles,3876
rxdll_bank,bench_presentations_per_line,1.01
rxdll_bank,cell_area_um2,572.673
rxdll_bank,core_area_um2,3478.2
rxdll_bank,die_area_um2,3478.2
rxdll_bank,excepted_endpoints,0
rxdll_bank,exceptions,2
rxdll_bank,hold_slack_ns,0.001942
rxdll_bank,period_ns,0.88888
rxdll_bank,power_mw,20.6629
rxdll_bank,setup_slack_ns,0.00265
rxdll_bank,synth_cells,2793
rxdll_bank,timed_endpoints,3480
rxdll_bank,wire_length_um,22237.2
