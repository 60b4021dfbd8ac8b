name,figure,value
dpam_chain,bench_chain_gsps,2.2502
dpam_chain,bench_cycles,19464
dpam_chain,bench_full_end_ns,15822.9
dpam_chain,bench_full_start_ns,14955.4
dpam_chain,bench_idle_end_ns,17276.9
dpam_chain,bench_idle_start_ns,15911.7
dpam_chain,bench_latency_cycles,17
dpam_chain,cell_area_um2,3232.23
dpam_chain,core_area_um2,11757.3
dpam_chain,die_area_um2,12712.8
dpam_chain,excepted_endpoints,0
dpam_chain,exceptions,2
dpam_chain,hold_slack_ns,0.004147
dpam_chain,period_ns,0.8888
dpam_chain,power_mw,71.7772
dpam_chain,setup_slack_ns,0.014578
dpam_chain,synth_cells,18100
dpam_chain,timed_endpoints,14954
dpam_chain,wire_length_um,126293
dpam_top,bench_chain_gsps,2.2502
dpam_top,bench_cycles,19464
dpam_top,bench_full_end_ns,15822.9
dpam_top,bench_full_start_ns,14955.4
dpam_top,bench_idle_end_ns,17276.9
dpam_top,bench_idle_start_ns,15911.7
dpam_top,bench_latency_cycles,17
dpam_top,cell_area_um2,1782.89
dpam_top,core_area_um2,96930.8
dpam_top,die_area_um2,100000
dpam_top,excepted_endpoints,8
dpam_top,exceptions,8
dpam_top,hold_slack_ns,0.015907
dpam_top,max_delays_ns,2.6664
dpam_top,period_ns,0.8888
dpam_top,power_mw,347.373
dpam_top,setup_slack_ns,0.011564
dpam_top,synth_cells,5328
dpam_top,timed_endpoints,11228
dpam_top,wire_length_um,243303
dpam_top-eco,bench_chain_gsps,2.2502
dpam_top-eco,bench_cycles,19908
dpam_top-eco,bench_full_end_ns,16277.9
dpam_top-eco,bench_full_start_ns,14944.7
dpam_top-eco,bench_idle_end_ns,17671.6
dpam_top-eco,bench_idle_start_ns,16306.4
dpam_top-eco,bench_latency_cycles,17
dpam_top-eco,cell_area_um2,1785.57
dpam_top-eco,core_area_um2,96930.8
dpam_top-eco,die_area_um2,100000
dpam_top-eco,excepted_endpoints,8
dpam_top-eco,exceptions,8
dpam_top-eco,hold_slack_ns,0.012939
dpam_top-eco,max_delays_ns,2.6664
dpam_top-eco,period_ns,0.8888
dpam_top-eco,power_mw,341.727
dpam_top-eco,setup_slack_ns,0.031681
dpam_top-eco,synth_cells,5328
dpam_top-eco,timed_endpoints,11228
dpam_top-eco,wire_length_um,244265
