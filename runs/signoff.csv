name,figure,value
feldspar_bf-base,bench_cycles_per_frame,1024
feldspar_bf-base,bench_first_beam_latency,1126
feldspar_bf-base,cell_area_um2,889450
feldspar_bf-base,core_area_um2,2.3203e+06
feldspar_bf-base,die_area_um2,2.37267e+06
feldspar_bf-base,excepted_endpoints,326
feldspar_bf-base,exceptions,14
feldspar_bf-base,hold_slack_ns,0.070239
feldspar_bf-base,max_delays_ns,7.18
feldspar_bf-base,period_ns,7.1806
feldspar_bf-base,power_mw,84.3846
feldspar_bf-base,setup_slack_ns,0.674279
feldspar_bf-base,synth_cells,44395
feldspar_bf-base,timed_endpoints,30075
feldspar_bf-base,wire_length_um,2.5136e+06
feldspar_bf-final,bench_cycles_per_frame,1024
feldspar_bf-final,bench_first_beam_latency,1126
feldspar_bf-final,cell_area_um2,919699
feldspar_bf-final,core_area_um2,2.3203e+06
feldspar_bf-final,die_area_um2,2.37267e+06
feldspar_bf-final,excepted_endpoints,326
feldspar_bf-final,exceptions,14
feldspar_bf-final,hold_slack_ns,0.013301
feldspar_bf-final,max_delays_ns,7.18
feldspar_bf-final,period_ns,7.1806
feldspar_bf-final,power_mw,87.908
feldspar_bf-final,setup_slack_ns,0.591249
feldspar_bf-final,synth_cells,46684
feldspar_bf-final,timed_endpoints,30813
feldspar_bf-final,wire_length_um,2.6441e+06
feldspar_bf_164-base,bench_cycles_per_frame,1024
feldspar_bf_164-base,bench_first_beam_latency,1132
feldspar_bf_164-base,cell_area_um2,922011
feldspar_bf_164-base,core_area_um2,2.3203e+06
feldspar_bf_164-base,die_area_um2,2.37267e+06
feldspar_bf_164-base,excepted_endpoints,326
feldspar_bf_164-base,exceptions,14
feldspar_bf_164-base,hold_slack_ns,0.08135
feldspar_bf_164-base,max_delays_ns,6.1
feldspar_bf_164-base,period_ns,6.1035
feldspar_bf_164-base,power_mw,104.008
feldspar_bf_164-base,setup_slack_ns,0.256538
feldspar_bf_164-base,synth_cells,44937
feldspar_bf_164-base,timed_endpoints,31597
feldspar_bf_164-base,wire_length_um,2.59648e+06
feldspar_bf_164-final,bench_cycles_per_frame,1024
feldspar_bf_164-final,bench_first_beam_latency,1132
feldspar_bf_164-final,cell_area_um2,962321
feldspar_bf_164-final,core_area_um2,2.3203e+06
feldspar_bf_164-final,die_area_um2,2.37267e+06
feldspar_bf_164-final,excepted_endpoints,326
feldspar_bf_164-final,exceptions,14
feldspar_bf_164-final,hold_slack_ns,0.034118
feldspar_bf_164-final,max_delays_ns,6.1
feldspar_bf_164-final,period_ns,6.1035
feldspar_bf_164-final,power_mw,108.437
feldspar_bf_164-final,setup_slack_ns,0.081724
feldspar_bf_164-final,synth_cells,47544
feldspar_bf_164-final,timed_endpoints,32335
feldspar_bf_164-final,wire_length_um,2.73115e+06
feldspar_bf_eco1-base,bench_cycles_per_frame,1024
feldspar_bf_eco1-base,bench_first_beam_latency,1126
feldspar_bf_eco1-base,cell_area_um2,889589
feldspar_bf_eco1-base,core_area_um2,2.3203e+06
feldspar_bf_eco1-base,die_area_um2,2.37267e+06
feldspar_bf_eco1-base,excepted_endpoints,326
feldspar_bf_eco1-base,exceptions,14
feldspar_bf_eco1-base,hold_slack_ns,0.070241
feldspar_bf_eco1-base,max_delays_ns,7.18
feldspar_bf_eco1-base,period_ns,7.1806
feldspar_bf_eco1-base,power_mw,84.4074
feldspar_bf_eco1-base,setup_slack_ns,0.563201
feldspar_bf_eco1-base,synth_cells,44384
feldspar_bf_eco1-base,timed_endpoints,30081
feldspar_bf_eco1-base,wire_length_um,2.51954e+06
feldspar_bf_eco1-final,bench_cycles_per_frame,1024
feldspar_bf_eco1-final,bench_first_beam_latency,1126
feldspar_bf_eco1-final,cell_area_um2,919835
feldspar_bf_eco1-final,core_area_um2,2.3203e+06
feldspar_bf_eco1-final,die_area_um2,2.37267e+06
feldspar_bf_eco1-final,excepted_endpoints,326
feldspar_bf_eco1-final,exceptions,14
feldspar_bf_eco1-final,hold_slack_ns,0.012548
feldspar_bf_eco1-final,max_delays_ns,7.18
feldspar_bf_eco1-final,period_ns,7.1806
feldspar_bf_eco1-final,power_mw,87.9374
feldspar_bf_eco1-final,setup_slack_ns,0.522006
feldspar_bf_eco1-final,synth_cells,46811
feldspar_bf_eco1-final,timed_endpoints,30819
feldspar_bf_eco1-final,wire_length_um,2.65146e+06
feldspar_bf_eco2-base,bench_cycles_per_frame,1024
feldspar_bf_eco2-base,bench_first_beam_latency,1132
feldspar_bf_eco2-base,cell_area_um2,922011
feldspar_bf_eco2-base,core_area_um2,2.3203e+06
feldspar_bf_eco2-base,die_area_um2,2.37267e+06
feldspar_bf_eco2-base,excepted_endpoints,326
feldspar_bf_eco2-base,exceptions,14
feldspar_bf_eco2-base,hold_slack_ns,0.08131
feldspar_bf_eco2-base,max_delays_ns,6.1
feldspar_bf_eco2-base,period_ns,6.1035
feldspar_bf_eco2-base,power_mw,104.009
feldspar_bf_eco2-base,setup_slack_ns,0.256746
feldspar_bf_eco2-base,synth_cells,44944
feldspar_bf_eco2-base,timed_endpoints,31599
feldspar_bf_eco2-base,wire_length_um,2.59818e+06
feldspar_bf_eco2-final,bench_cycles_per_frame,1024
feldspar_bf_eco2-final,bench_first_beam_latency,1132
feldspar_bf_eco2-final,cell_area_um2,962321
feldspar_bf_eco2-final,core_area_um2,2.3203e+06
feldspar_bf_eco2-final,die_area_um2,2.37267e+06
feldspar_bf_eco2-final,excepted_endpoints,326
feldspar_bf_eco2-final,exceptions,14
feldspar_bf_eco2-final,hold_slack_ns,0.034146
feldspar_bf_eco2-final,max_delays_ns,6.1
feldspar_bf_eco2-final,period_ns,6.1035
feldspar_bf_eco2-final,power_mw,108.439
feldspar_bf_eco2-final,setup_slack_ns,0.081724
feldspar_bf_eco2-final,synth_cells,47552
feldspar_bf_eco2-final,timed_endpoints,32337
feldspar_bf_eco2-final,wire_length_um,2.73347e+06
feldspar_bf_lp-base,bench_cycles_per_frame,1024
feldspar_bf_lp-base,bench_first_beam_latency,1126
feldspar_bf_lp-base,cell_area_um2,901125
feldspar_bf_lp-base,core_area_um2,2.3203e+06
feldspar_bf_lp-base,die_area_um2,2.37267e+06
feldspar_bf_lp-base,excepted_endpoints,326
feldspar_bf_lp-base,exceptions,14
feldspar_bf_lp-base,hold_slack_ns,0.108265
feldspar_bf_lp-base,max_delays_ns,7.18
feldspar_bf_lp-base,period_ns,7.1806
feldspar_bf_lp-base,power_mw,81.3673
feldspar_bf_lp-base,power_outside_srams_base_mw,67.881
feldspar_bf_lp-base,power_outside_srams_mw,67.881
feldspar_bf_lp-base,setup_slack_ns,0.352757
feldspar_bf_lp-base,synth_cells,44303
feldspar_bf_lp-base,timed_endpoints,30503
feldspar_bf_lp-base,wire_length_um,2.55513e+06
feldspar_bf_lp-final,bench_cycles_per_frame,1024
feldspar_bf_lp-final,bench_first_beam_latency,1126
feldspar_bf_lp-final,cell_area_um2,930089
feldspar_bf_lp-final,core_area_um2,2.3203e+06
feldspar_bf_lp-final,die_area_um2,2.37267e+06
feldspar_bf_lp-final,excepted_endpoints,326
feldspar_bf_lp-final,exceptions,14
feldspar_bf_lp-final,hold_slack_ns,0.034287
feldspar_bf_lp-final,max_delays_ns,7.18
feldspar_bf_lp-final,period_ns,7.1806
feldspar_bf_lp-final,power_mw,85.4093
feldspar_bf_lp-final,power_outside_srams_final_mw,71.9166
feldspar_bf_lp-final,power_outside_srams_mw,71.9166
feldspar_bf_lp-final,setup_slack_ns,0.361632
feldspar_bf_lp-final,synth_cells,46750
feldspar_bf_lp-final,timed_endpoints,31241
feldspar_bf_lp-final,wire_length_um,2.70234e+06
