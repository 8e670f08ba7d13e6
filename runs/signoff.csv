name,figure,value
feldspar_bf-base,bench_cycles_per_frame,1024
feldspar_bf-base,bench_first_beam_latency,1126
feldspar_bf-base,cell_area_um2,883700
feldspar_bf-base,core_area_um2,2.3203e+06
feldspar_bf-base,die_area_um2,2.37267e+06
feldspar_bf-base,excepted_endpoints,326
feldspar_bf-base,exceptions,14
feldspar_bf-base,hold_slack_ns,0.070558
feldspar_bf-base,max_delays_ns,7.18
feldspar_bf-base,period_ns,7.1806
feldspar_bf-base,power_mw,84.3965
feldspar_bf-base,setup_slack_ns,0.322517
feldspar_bf-base,synth_cells,44293
feldspar_bf-base,timed_endpoints,30063
feldspar_bf-base,wire_length_um,2.478e+06
feldspar_bf-final,bench_cycles_per_frame,1024
feldspar_bf-final,bench_first_beam_latency,1126
feldspar_bf-final,cell_area_um2,920547
feldspar_bf-final,core_area_um2,2.3203e+06
feldspar_bf-final,die_area_um2,2.37267e+06
feldspar_bf-final,excepted_endpoints,326
feldspar_bf-final,exceptions,14
feldspar_bf-final,hold_slack_ns,0.096993
feldspar_bf-final,max_delays_ns,7.18
feldspar_bf-final,period_ns,7.1806
feldspar_bf-final,power_mw,87.5113
feldspar_bf-final,setup_slack_ns,0.440783
feldspar_bf-final,synth_cells,46707
feldspar_bf-final,timed_endpoints,30801
feldspar_bf-final,wire_length_um,2.57423e+06
feldspar_bf_164-base,bench_cycles_per_frame,1024
feldspar_bf_164-base,bench_first_beam_latency,1132
feldspar_bf_164-base,cell_area_um2,927663
feldspar_bf_164-base,core_area_um2,2.3203e+06
feldspar_bf_164-base,die_area_um2,2.37267e+06
feldspar_bf_164-base,excepted_endpoints,326
feldspar_bf_164-base,exceptions,14
feldspar_bf_164-base,hold_slack_ns,0.043493
feldspar_bf_164-base,max_delays_ns,6.1
feldspar_bf_164-base,period_ns,6.1035
feldspar_bf_164-base,power_mw,104.081
feldspar_bf_164-base,setup_slack_ns,0.396462
feldspar_bf_164-base,synth_cells,45200
feldspar_bf_164-base,timed_endpoints,31585
feldspar_bf_164-base,wire_length_um,2.54402e+06
feldspar_bf_164-final,bench_cycles_per_frame,1024
feldspar_bf_164-final,bench_first_beam_latency,1132
feldspar_bf_164-final,cell_area_um2,961550
feldspar_bf_164-final,core_area_um2,2.3203e+06
feldspar_bf_164-final,die_area_um2,2.37267e+06
feldspar_bf_164-final,excepted_endpoints,326
feldspar_bf_164-final,exceptions,14
feldspar_bf_164-final,hold_slack_ns,0.060343
feldspar_bf_164-final,max_delays_ns,6.1
feldspar_bf_164-final,period_ns,6.1035
feldspar_bf_164-final,power_mw,108.212
feldspar_bf_164-final,setup_slack_ns,0.077896
feldspar_bf_164-final,synth_cells,47528
feldspar_bf_164-final,timed_endpoints,32323
feldspar_bf_164-final,wire_length_um,2.7208e+06
feldspar_bf_eco1-base,bench_cycles_per_frame,1024
feldspar_bf_eco1-base,bench_first_beam_latency,1126
feldspar_bf_eco1-base,cell_area_um2,883832
feldspar_bf_eco1-base,core_area_um2,2.3203e+06
feldspar_bf_eco1-base,die_area_um2,2.37267e+06
feldspar_bf_eco1-base,excepted_endpoints,326
feldspar_bf_eco1-base,exceptions,14
feldspar_bf_eco1-base,hold_slack_ns,0.063096
feldspar_bf_eco1-base,max_delays_ns,7.18
feldspar_bf_eco1-base,period_ns,7.1806
feldspar_bf_eco1-base,power_mw,84.4109
feldspar_bf_eco1-base,setup_slack_ns,0.322472
feldspar_bf_eco1-base,synth_cells,44308
feldspar_bf_eco1-base,timed_endpoints,30069
feldspar_bf_eco1-base,wire_length_um,2.48201e+06
feldspar_bf_eco1-final,bench_cycles_per_frame,1024
feldspar_bf_eco1-final,bench_first_beam_latency,1126
feldspar_bf_eco1-final,cell_area_um2,920690
feldspar_bf_eco1-final,core_area_um2,2.3203e+06
feldspar_bf_eco1-final,die_area_um2,2.37267e+06
feldspar_bf_eco1-final,excepted_endpoints,326
feldspar_bf_eco1-final,exceptions,14
feldspar_bf_eco1-final,hold_slack_ns,0.097088
feldspar_bf_eco1-final,max_delays_ns,7.18
feldspar_bf_eco1-final,period_ns,7.1806
feldspar_bf_eco1-final,power_mw,87.5302
feldspar_bf_eco1-final,setup_slack_ns,0.440593
feldspar_bf_eco1-final,synth_cells,46729
feldspar_bf_eco1-final,timed_endpoints,30807
feldspar_bf_eco1-final,wire_length_um,2.57791e+06
feldspar_bf_eco2-base,bench_cycles_per_frame,1024
feldspar_bf_eco2-base,bench_first_beam_latency,1132
feldspar_bf_eco2-base,cell_area_um2,927663
feldspar_bf_eco2-base,core_area_um2,2.3203e+06
feldspar_bf_eco2-base,die_area_um2,2.37267e+06
feldspar_bf_eco2-base,excepted_endpoints,326
feldspar_bf_eco2-base,exceptions,14
feldspar_bf_eco2-base,hold_slack_ns,0.043633
feldspar_bf_eco2-base,max_delays_ns,6.1
feldspar_bf_eco2-base,period_ns,6.1035
feldspar_bf_eco2-base,power_mw,104.085
feldspar_bf_eco2-base,setup_slack_ns,0.396439
feldspar_bf_eco2-base,synth_cells,45224
feldspar_bf_eco2-base,timed_endpoints,31587
feldspar_bf_eco2-base,wire_length_um,2.54622e+06
feldspar_bf_eco2-final,bench_cycles_per_frame,1024
feldspar_bf_eco2-final,bench_first_beam_latency,1132
feldspar_bf_eco2-final,cell_area_um2,961550
feldspar_bf_eco2-final,core_area_um2,2.3203e+06
feldspar_bf_eco2-final,die_area_um2,2.37267e+06
feldspar_bf_eco2-final,excepted_endpoints,326
feldspar_bf_eco2-final,exceptions,14
feldspar_bf_eco2-final,hold_slack_ns,0.060288
feldspar_bf_eco2-final,max_delays_ns,6.1
feldspar_bf_eco2-final,period_ns,6.1035
feldspar_bf_eco2-final,power_mw,108.213
feldspar_bf_eco2-final,setup_slack_ns,0.077898
feldspar_bf_eco2-final,synth_cells,47505
feldspar_bf_eco2-final,timed_endpoints,32325
feldspar_bf_eco2-final,wire_length_um,2.72221e+06
feldspar_bf_lp-base,bench_cycles_per_frame,1024
feldspar_bf_lp-base,bench_first_beam_latency,1126
feldspar_bf_lp-base,cell_area_um2,895523
feldspar_bf_lp-base,core_area_um2,2.3203e+06
feldspar_bf_lp-base,die_area_um2,2.37267e+06
feldspar_bf_lp-base,excepted_endpoints,326
feldspar_bf_lp-base,exceptions,14
feldspar_bf_lp-base,hold_slack_ns,0.01979
feldspar_bf_lp-base,max_delays_ns,7.18
feldspar_bf_lp-base,period_ns,7.1806
feldspar_bf_lp-base,power_mw,81.0463
feldspar_bf_lp-base,power_outside_srams_base_mw,67.5671
feldspar_bf_lp-base,power_outside_srams_mw,67.5671
feldspar_bf_lp-base,setup_slack_ns,0.183513
feldspar_bf_lp-base,synth_cells,44319
feldspar_bf_lp-base,timed_endpoints,30491
feldspar_bf_lp-base,wire_length_um,2.58742e+06
feldspar_bf_lp-final,bench_cycles_per_frame,1024
feldspar_bf_lp-final,bench_first_beam_latency,1126
feldspar_bf_lp-final,cell_area_um2,931190
feldspar_bf_lp-final,core_area_um2,2.3203e+06
feldspar_bf_lp-final,die_area_um2,2.37267e+06
feldspar_bf_lp-final,excepted_endpoints,326
feldspar_bf_lp-final,exceptions,14
feldspar_bf_lp-final,hold_slack_ns,0.030216
feldspar_bf_lp-final,max_delays_ns,7.18
feldspar_bf_lp-final,period_ns,7.1806
feldspar_bf_lp-final,power_mw,84.7767
feldspar_bf_lp-final,power_outside_srams_final_mw,71.2819
feldspar_bf_lp-final,power_outside_srams_mw,71.2819
feldspar_bf_lp-final,setup_slack_ns,0.633327
feldspar_bf_lp-final,synth_cells,46657
feldspar_bf_lp-final,timed_endpoints,31229
feldspar_bf_lp-final,wire_length_um,2.64779e+06
