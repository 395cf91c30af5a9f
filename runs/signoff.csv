name,figure,value
ede_compare,bench_cycles,13731
ede_compare,bench_words_per_kcycle,1000
ede_compare,cell_area_um2,4506.63
ede_compare,core_area_um2,15084.8
ede_compare,die_area_um2,15340.5
ede_compare,excepted_endpoints,0
ede_compare,exceptions,2
ede_compare,hold_slack_ns,0.00201
ede_compare,period_ns,0.941
ede_compare,power_mw,38.6729
ede_compare,setup_slack_ns,0.099956
ede_compare,synth_cells,22455
ede_compare,timed_endpoints,27282
ede_compare,wire_length_um,142838
ede_compare_shrunk,bench_cycles,13731
ede_compare_shrunk,bench_words_per_kcycle,1000
ede_compare_shrunk,cell_area_um2,4479.09
ede_compare_shrunk,core_area_um2,12607.4
ede_compare_shrunk,die_area_um2,12821.1
ede_compare_shrunk,excepted_endpoints,0
ede_compare_shrunk,exceptions,2
ede_compare_shrunk,hold_slack_ns,0.009206
ede_compare_shrunk,period_ns,0.941
ede_compare_shrunk,power_mw,38.6333
ede_compare_shrunk,setup_slack_ns,0.057509
ede_compare_shrunk,synth_cells,22455
ede_compare_shrunk,timed_endpoints,27282
ede_compare_shrunk,wire_length_um,176764
ede_group,bench_cycles,9536
ede_group,bench_words_per_kcycle,997
ede_group,cell_area_um2,5202.36
ede_group,core_area_um2,20039.7
ede_group,die_area_um2,20379.3
ede_group,excepted_endpoints,0
ede_group,exceptions,2
ede_group,hold_slack_ns,0.004406
ede_group,period_ns,0.941
ede_group,power_mw,35.6009
ede_group,setup_slack_ns,0.056047
ede_group,synth_cells,26388
ede_group,timed_endpoints,32240
ede_group,wire_length_um,214325
ede_top,bench_cycles,13731
ede_top,bench_words_per_kcycle,1000
ede_top,cell_area_um2,4018.19
ede_top,core_area_um2,154004
ede_top,die_area_um2,157898
ede_top,excepted_endpoints,2916
ede_top,exceptions,13
ede_top,hold_slack_ns,0.007283
ede_top,max_delays_ns,12.823
ede_top,period_ns,0.941
ede_top,power_mw,264.697
ede_top,setup_slack_ns,0.037354
ede_top,synth_cells,12921
ede_top,timed_endpoints,25232
ede_top,wire_length_um,672575
ede_top_shrunk,bench_cycles,13731
ede_top_shrunk,bench_words_per_kcycle,1000
ede_top_shrunk,cell_area_um2,4157.97
ede_top_shrunk,core_area_um2,150277
ede_top_shrunk,die_area_um2,154087
ede_top_shrunk,excepted_endpoints,2916
ede_top_shrunk,exceptions,13
ede_top_shrunk,hold_slack_ns,0.012049
ede_top_shrunk,max_delays_ns,12.823
ede_top_shrunk,period_ns,0.941
ede_top_shrunk,power_mw,267.449
ede_top_shrunk,setup_slack_ns,0.039984
ede_top_shrunk,synth_cells,12921
ede_top_shrunk,timed_endpoints,25232
ede_top_shrunk,wire_length_um,763557
