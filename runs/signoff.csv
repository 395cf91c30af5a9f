name,figure,value
ede_compare,bench_cycles,12677
ede_compare,bench_words_per_kcycle,1000
ede_compare,cell_area_um2,4521.2
ede_compare,core_area_um2,15084.8
ede_compare,die_area_um2,15340.5
ede_compare,excepted_endpoints,0
ede_compare,exceptions,2
ede_compare,hold_slack_ns,0.006416
ede_compare,period_ns,0.941
ede_compare,power_mw,38.279
ede_compare,setup_slack_ns,0.084039
ede_compare,synth_cells,22855
ede_compare,timed_endpoints,26762
ede_compare,wire_length_um,137323
ede_compare_eco,bench_cycles,13731
ede_compare_eco,bench_words_per_kcycle,1000
ede_compare_eco,cell_area_um2,4554.69
ede_compare_eco,core_area_um2,15084.8
ede_compare_eco,die_area_um2,15340.5
ede_compare_eco,excepted_endpoints,0
ede_compare_eco,exceptions,2
ede_compare_eco,hold_slack_ns,0.001972
ede_compare_eco,period_ns,0.941
ede_compare_eco,power_mw,38.6799
ede_compare_eco,setup_slack_ns,0.0999
ede_compare_eco,synth_cells,22412
ede_compare_eco,timed_endpoints,27282
ede_compare_eco,wire_length_um,144096
ede_compare_shrunk,bench_cycles,12677
ede_compare_shrunk,bench_words_per_kcycle,1000
ede_compare_shrunk,cell_area_um2,4509.75
ede_compare_shrunk,core_area_um2,12607.4
ede_compare_shrunk,die_area_um2,12821.1
ede_compare_shrunk,excepted_endpoints,0
ede_compare_shrunk,exceptions,2
ede_compare_shrunk,hold_slack_ns,0.01076
ede_compare_shrunk,period_ns,0.941
ede_compare_shrunk,power_mw,38.3783
ede_compare_shrunk,setup_slack_ns,0.041141
ede_compare_shrunk,synth_cells,22855
ede_compare_shrunk,timed_endpoints,26762
ede_compare_shrunk,wire_length_um,168704
ede_compare_shrunk_eco,bench_cycles,13731
ede_compare_shrunk_eco,bench_words_per_kcycle,1000
ede_compare_shrunk_eco,cell_area_um2,4515.13
ede_compare_shrunk_eco,core_area_um2,12607.4
ede_compare_shrunk_eco,die_area_um2,12821.1
ede_compare_shrunk_eco,excepted_endpoints,0
ede_compare_shrunk_eco,exceptions,2
ede_compare_shrunk_eco,hold_slack_ns,0.008883
ede_compare_shrunk_eco,period_ns,0.941
ede_compare_shrunk_eco,power_mw,38.6397
ede_compare_shrunk_eco,setup_slack_ns,0.057484
ede_compare_shrunk_eco,synth_cells,22412
ede_compare_shrunk_eco,timed_endpoints,27282
ede_compare_shrunk_eco,wire_length_um,177579
ede_group,bench_cycles,9536
ede_group,bench_words_per_kcycle,997
ede_group,cell_area_um2,5265.86
ede_group,core_area_um2,20039.7
ede_group,die_area_um2,20379.3
ede_group,excepted_endpoints,0
ede_group,exceptions,2
ede_group,hold_slack_ns,0.00243
ede_group,period_ns,0.941
ede_group,power_mw,35.5372
ede_group,setup_slack_ns,0.081815
ede_group,synth_cells,25875
ede_group,timed_endpoints,32240
ede_group,wire_length_um,212056
ede_group_eco,bench_cycles,9536
ede_group_eco,bench_words_per_kcycle,997
ede_group_eco,cell_area_um2,5259.43
ede_group_eco,core_area_um2,20039.7
ede_group_eco,die_area_um2,20379.3
ede_group_eco,excepted_endpoints,0
ede_group_eco,exceptions,2
ede_group_eco,hold_slack_ns,0.003931
ede_group_eco,period_ns,0.941
ede_group_eco,power_mw,35.6019
ede_group_eco,setup_slack_ns,0.05568
ede_group_eco,synth_cells,26388
ede_group_eco,timed_endpoints,32240
ede_group_eco,wire_length_um,214677
ede_top,bench_cycles,12677
ede_top,bench_words_per_kcycle,1000
ede_top,cell_area_um2,4029.82
ede_top,core_area_um2,154004
ede_top,die_area_um2,157898
ede_top,excepted_endpoints,2916
ede_top,exceptions,13
ede_top,hold_slack_ns,0.005913
ede_top,max_delays_ns,12.823
ede_top,period_ns,0.941
ede_top,power_mw,263.514
ede_top,setup_slack_ns,0.022836
ede_top,synth_cells,12927
ede_top,timed_endpoints,25232
ede_top,wire_length_um,641098
ede_top_eco,bench_cycles,13731
ede_top_eco,bench_words_per_kcycle,1000
ede_top_eco,cell_area_um2,4099.28
ede_top_eco,core_area_um2,154004
ede_top_eco,die_area_um2,157898
ede_top_eco,excepted_endpoints,2916
ede_top_eco,exceptions,13
ede_top_eco,hold_slack_ns,0.007283
ede_top_eco,max_delays_ns,12.823
ede_top_eco,period_ns,0.941
ede_top_eco,power_mw,264.71
ede_top_eco,setup_slack_ns,0.037723
ede_top_eco,synth_cells,12921
ede_top_eco,timed_endpoints,25232
ede_top_eco,wire_length_um,673075
ede_top_shrunk,bench_cycles,12677
ede_top_shrunk,bench_words_per_kcycle,1000
ede_top_shrunk,cell_area_um2,4234.15
ede_top_shrunk,core_area_um2,150277
ede_top_shrunk,die_area_um2,154087
ede_top_shrunk,excepted_endpoints,2916
ede_top_shrunk,exceptions,13
ede_top_shrunk,hold_slack_ns,0.01506
ede_top_shrunk,max_delays_ns,12.823
ede_top_shrunk,period_ns,0.941
ede_top_shrunk,power_mw,266.182
ede_top_shrunk,setup_slack_ns,0.010137
ede_top_shrunk,synth_cells,12927
ede_top_shrunk,timed_endpoints,25232
ede_top_shrunk,wire_length_um,746946
ede_top_shrunk_eco,bench_cycles,13731
ede_top_shrunk_eco,bench_words_per_kcycle,1000
ede_top_shrunk_eco,cell_area_um2,4242.07
ede_top_shrunk_eco,core_area_um2,150277
ede_top_shrunk_eco,die_area_um2,154087
ede_top_shrunk_eco,excepted_endpoints,2916
ede_top_shrunk_eco,exceptions,13
ede_top_shrunk_eco,hold_slack_ns,0.012049
ede_top_shrunk_eco,max_delays_ns,12.823
ede_top_shrunk_eco,period_ns,0.941
ede_top_shrunk_eco,power_mw,267.462
ede_top_shrunk_eco,setup_slack_ns,0.040014
ede_top_shrunk_eco,synth_cells,12921
ede_top_shrunk_eco,timed_endpoints,25232
ede_top_shrunk_eco,wire_length_um,764047
