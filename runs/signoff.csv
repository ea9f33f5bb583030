name,figure,value
foxglove_brp,bench_latency_cycles,143
foxglove_brp,bench_subfield_ns,290.9
foxglove_brp,cell_area_um2,11357
foxglove_brp,core_area_um2,28342
foxglove_brp,die_area_um2,29094.1
foxglove_brp,excepted_endpoints,224
foxglove_brp,exceptions,10
foxglove_brp,hold_slack_ns,0.006607
foxglove_brp,max_delays_ns,0.7
foxglove_brp,period_ns,1
foxglove_brp,power_mw,133.913
foxglove_brp,setup_slack_ns,0.033726
foxglove_brp,synth_cells,59735
foxglove_brp,timed_endpoints,81388
foxglove_brp,wire_length_um,248481
foxglove_brp-eco1,bench_latency_cycles,143
foxglove_brp-eco1,bench_subfield_ns,290.9
foxglove_brp-eco1,cell_area_um2,11398.5
foxglove_brp-eco1,core_area_um2,28342
foxglove_brp-eco1,die_area_um2,29094.1
foxglove_brp-eco1,excepted_endpoints,224
foxglove_brp-eco1,exceptions,10
foxglove_brp-eco1,hold_slack_ns,0.007493
foxglove_brp-eco1,max_delays_ns,0.7
foxglove_brp-eco1,period_ns,1
foxglove_brp-eco1,power_mw,133.921
foxglove_brp-eco1,setup_slack_ns,0.033718
foxglove_brp-eco1,synth_cells,59751
foxglove_brp-eco1,timed_endpoints,81388
foxglove_brp-eco1,wire_length_um,249995
foxglove_brp-eco2,bench_latency_cycles,143
foxglove_brp-eco2,bench_subfield_ns,290.9
foxglove_brp-eco2,cell_area_um2,11398.5
foxglove_brp-eco2,core_area_um2,28342
foxglove_brp-eco2,die_area_um2,29094.1
foxglove_brp-eco2,excepted_endpoints,224
foxglove_brp-eco2,exceptions,10
foxglove_brp-eco2,hold_slack_ns,0.007493
foxglove_brp-eco2,max_delays_ns,0.7
foxglove_brp-eco2,period_ns,1
foxglove_brp-eco2,power_mw,133.925
foxglove_brp-eco2,setup_slack_ns,0.032449
foxglove_brp-eco2,synth_cells,59876
foxglove_brp-eco2,timed_endpoints,81388
foxglove_brp-eco2,wire_length_um,251402
foxglove_brp-golay,bench_latency_cycles,138
foxglove_brp-golay,bench_subfield_ns,290.9
foxglove_brp-golay,cell_area_um2,12882.1
foxglove_brp-golay,core_area_um2,28342
foxglove_brp-golay,die_area_um2,29094.1
foxglove_brp-golay,excepted_endpoints,224
foxglove_brp-golay,exceptions,10
foxglove_brp-golay,hold_slack_ns,0.007823
foxglove_brp-golay,max_delays_ns,0.7
foxglove_brp-golay,period_ns,0.8
foxglove_brp-golay,power_mw,105.751
foxglove_brp-golay,setup_slack_ns,0.047441
foxglove_brp-golay,synth_cells,65805
foxglove_brp-golay,timed_endpoints,91726
foxglove_brp-golay,wire_length_um,283159
foxglove_brp-hs,bench_latency_cycles,138
foxglove_brp-hs,bench_subfield_ns,290.9
foxglove_brp-hs,cell_area_um2,12848.5
foxglove_brp-hs,core_area_um2,28342
foxglove_brp-hs,die_area_um2,29094.1
foxglove_brp-hs,excepted_endpoints,224
foxglove_brp-hs,exceptions,10
foxglove_brp-hs,hold_slack_ns,0.008053
foxglove_brp-hs,max_delays_ns,0.7
foxglove_brp-hs,period_ns,0.8
foxglove_brp-hs,power_mw,106.974
foxglove_brp-hs,setup_slack_ns,0.029936
foxglove_brp-hs,synth_cells,65649
foxglove_brp-hs,timed_endpoints,91470
foxglove_brp-hs,wire_length_um,280663
foxglove_brp-lp,bench_latency_cycles,143
foxglove_brp-lp,bench_subfield_ns,290.9
foxglove_brp-lp,cell_area_um2,11314.3
foxglove_brp-lp,core_area_um2,28342
foxglove_brp-lp,die_area_um2,29094.1
foxglove_brp-lp,excepted_endpoints,224
foxglove_brp-lp,exceptions,10
foxglove_brp-lp,hold_slack_ns,0.007855
foxglove_brp-lp,max_delays_ns,0.7
foxglove_brp-lp,period_ns,1
foxglove_brp-lp,power_mw,100.295
foxglove_brp-lp,setup_slack_ns,0.041693
foxglove_brp-lp,stdcell_power_mw,34.6184
foxglove_brp-lp,synth_cells,56326
foxglove_brp-lp,timed_endpoints,82034
foxglove_brp-lp,wire_length_um,245617
