name,figure,value
beam_searcher,adaptation_cycles,32841
beam_searcher,bench_carrier_slot_cycles,36937
beam_searcher,bench_correlation_cycles,4096
beam_searcher,bench_slot_cycles,73859
beam_searcher,cell_area_um2,1.1797e+06
beam_searcher,core_area_um2,3.29182e+06
beam_searcher,die_area_um2,3.37619e+06
beam_searcher,excepted_endpoints,19308
beam_searcher,exceptions,12
beam_searcher,hold_slack_ns,0.010406
beam_searcher,max_delays_ns,75.3718
beam_searcher,period_ns,7.2338
beam_searcher,power_mw,41.3068
beam_searcher,setup_slack_ns,0.290475
beam_searcher,synth_cells,59746
beam_searcher,timed_endpoints,55388
beam_searcher,wire_length_um,3.82591e+06
beam_searcher_eco1,adaptation_cycles,32841
beam_searcher_eco1,bench_carrier_slot_cycles,36937
beam_searcher_eco1,bench_correlation_cycles,4096
beam_searcher_eco1,bench_slot_cycles,73859
beam_searcher_eco1,cell_area_um2,1.25824e+06
beam_searcher_eco1,core_area_um2,3.29182e+06
beam_searcher_eco1,die_area_um2,3.37619e+06
beam_searcher_eco1,excepted_endpoints,19026
beam_searcher_eco1,exceptions,12
beam_searcher_eco1,hold_slack_ns,0.050399
beam_searcher_eco1,max_delays_ns,75.3718
beam_searcher_eco1,period_ns,7.2338
beam_searcher_eco1,power_mw,78.9153
beam_searcher_eco1,setup_slack_ns,0.180966
beam_searcher_eco1,synth_cells,65757
beam_searcher_eco1,timed_endpoints,54926
beam_searcher_eco1,wire_length_um,3.99181e+06
