name,figure,value
rxdll,bench_beats_per_cycle,1
rxdll,bench_beats_per_cycle_32,1
rxdll,bench_commit_latency,6
rxdll,bench_cycles,3966
rxdll,bench_presentations_per_line,1
rxdll,cell_area_um2,6130.89
rxdll,core_area_um2,15163.8
rxdll,die_area_um2,52061
rxdll,excepted_endpoints,195
rxdll,exceptions,13
rxdll,hold_slack_ns,0.009825
rxdll,max_delays_ns,0.888
rxdll,period_ns,0.88888
rxdll,power_mw,184.018
rxdll,setup_slack_ns,0.046164
rxdll,synth_cells,28474
rxdll,timed_endpoints,33657
rxdll,wire_length_um,478268
rxdll_bank,bench_beats_per_cycle,1
rxdll_bank,bench_beats_per_cycle_32,1
rxdll_bank,bench_commit_latency,6
rxdll_bank,bench_cycles,3966
rxdll_bank,bench_presentations_per_line,1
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
rxdll_bank_e,bench_beats_per_cycle,1
rxdll_bank_e,bench_beats_per_cycle_32,1
rxdll_bank_e,bench_commit_latency,6
rxdll_bank_e,bench_credit_returns_per_1000_cycles,199.6
rxdll_bank_e,bench_cycles,3966
rxdll_bank_e,bench_empty_credit_returns,0
rxdll_bank_e,bench_presentations_per_line,1
rxdll_bank_e,cell_area_um2,794.887
rxdll_bank_e,core_area_um2,3757.7
rxdll_bank_e,die_area_um2,3788.76
rxdll_bank_e,excepted_endpoints,0
rxdll_bank_e,exceptions,2
rxdll_bank_e,hold_slack_ns,0.004503
rxdll_bank_e,period_ns,0.88888
rxdll_bank_e,power_mw,20.9905
rxdll_bank_e,setup_slack_ns,0.002761
rxdll_bank_e,synth_cells,3393
rxdll_bank_e,timed_endpoints,4484
rxdll_bank_e,wire_length_um,30072.2
rxdll_eco,bench_beats_per_cycle,1
rxdll_eco,bench_beats_per_cycle_32,1
rxdll_eco,bench_commit_latency,6
rxdll_eco,bench_credit_returns_per_1000_cycles,199.6
rxdll_eco,bench_cycles,3966
rxdll_eco,bench_presentations_per_line,1
rxdll_eco,cell_area_um2,6144.23
rxdll_eco,core_area_um2,15163.8
rxdll_eco,die_area_um2,52061
rxdll_eco,excepted_endpoints,211
rxdll_eco,exceptions,13
rxdll_eco,hold_slack_ns,0.009825
rxdll_eco,max_delays_ns,0.888
rxdll_eco,period_ns,0.88888
rxdll_eco,power_mw,184.059
rxdll_eco,setup_slack_ns,0.046164
rxdll_eco,synth_cells,28530
rxdll_eco,timed_endpoints,33735
rxdll_eco,wire_length_um,479578
rxdll_rev_c,bench_beats_per_cycle,1
rxdll_rev_c,bench_beats_per_cycle_32,1
rxdll_rev_c,bench_commit_latency,6
rxdll_rev_c,bench_credit_returns_per_1000_cycles,199.6
rxdll_rev_c,bench_cycles,3966
rxdll_rev_c,bench_presentations_per_line,1
rxdll_rev_c,cell_area_um2,6311.19
rxdll_rev_c,core_area_um2,15163.8
rxdll_rev_c,die_area_um2,52061
rxdll_rev_c,excepted_endpoints,208
rxdll_rev_c,exceptions,13
rxdll_rev_c,hold_slack_ns,0.010008
rxdll_rev_c,max_delays_ns,0.888
rxdll_rev_c,period_ns,0.88888
rxdll_rev_c,power_mw,184.309
rxdll_rev_c,setup_slack_ns,0.020984
rxdll_rev_c,synth_cells,28951
rxdll_rev_c,timed_endpoints,33822
rxdll_rev_c,wire_length_um,492622
rxdll_rev_c_spares,bench_beats_per_cycle,1
rxdll_rev_c_spares,bench_beats_per_cycle_32,1
rxdll_rev_c_spares,bench_commit_latency,6
rxdll_rev_c_spares,bench_credit_returns_per_1000_cycles,199.6
rxdll_rev_c_spares,bench_cycles,3966
rxdll_rev_c_spares,bench_presentations_per_line,1
rxdll_rev_c_spares,cell_area_um2,6329.92
rxdll_rev_c_spares,core_area_um2,15163.8
rxdll_rev_c_spares,die_area_um2,52061
rxdll_rev_c_spares,excepted_endpoints,211
rxdll_rev_c_spares,exceptions,13
rxdll_rev_c_spares,hold_slack_ns,0.009795
rxdll_rev_c_spares,max_delays_ns,0.888
rxdll_rev_c_spares,period_ns,0.88888
rxdll_rev_c_spares,power_mw,184.529
rxdll_rev_c_spares,setup_slack_ns,0.046213
rxdll_rev_c_spares,synth_cells,28983
rxdll_rev_c_spares,timed_endpoints,33893
rxdll_rev_c_spares,wire_length_um,489769
rxdll_rev_d,bench_beats_per_cycle,1
rxdll_rev_d,bench_beats_per_cycle_32,1
rxdll_rev_d,bench_commit_latency,6
rxdll_rev_d,bench_credit_returns_per_1000_cycles,199.6
rxdll_rev_d,bench_cycles,3966
rxdll_rev_d,bench_empty_credit_returns,0
rxdll_rev_d,bench_presentations_per_line,1
rxdll_rev_d,cell_area_um2,6329.92
rxdll_rev_d,core_area_um2,15163.8
rxdll_rev_d,die_area_um2,52061
rxdll_rev_d,excepted_endpoints,211
rxdll_rev_d,exceptions,13
rxdll_rev_d,hold_slack_ns,0.009795
rxdll_rev_d,max_delays_ns,0.888
rxdll_rev_d,period_ns,0.88888
rxdll_rev_d,power_mw,184.531
rxdll_rev_d,setup_slack_ns,0.046213
rxdll_rev_d,synth_cells,28970
rxdll_rev_d,timed_endpoints,33893
rxdll_rev_d,wire_length_um,489826
rxdll_rev_e,bench_beats_per_cycle,1
rxdll_rev_e,bench_beats_per_cycle_32,1
rxdll_rev_e,bench_commit_latency,6
rxdll_rev_e,bench_credit_returns_per_1000_cycles,199.6
rxdll_rev_e,bench_cycles,3966
rxdll_rev_e,bench_empty_credit_returns,0
rxdll_rev_e,bench_presentations_per_line,1
rxdll_rev_e,cell_area_um2,6758.89
rxdll_rev_e,core_area_um2,16006.2
rxdll_rev_e,die_area_um2,55560.9
rxdll_rev_e,excepted_endpoints,211
rxdll_rev_e,exceptions,13
rxdll_rev_e,hold_slack_ns,0.008912
rxdll_rev_e,max_delays_ns,0.888
rxdll_rev_e,period_ns,0.88888
rxdll_rev_e,power_mw,187.345
rxdll_rev_e,setup_slack_ns,0.044286
rxdll_rev_e,synth_cells,32017
rxdll_rev_e,timed_endpoints,33973
rxdll_rev_e,wire_length_um,558267
