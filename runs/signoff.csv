name,figure,value
ede_compare,bench_cycles,13731
ede_compare,bench_words_per_kcycle,1000
ede_compare,cell_area_um2,4543.97
ede_compare,core_area_um2,15084.8
ede_compare,die_area_um2,15340.5
ede_compare,excepted_endpoints,0
ede_compare,exceptions,2
ede_compare,hold_slack_ns,0.008822
ede_compare,period_ns,0.941
ede_compare,power_mw,39.2551
ede_compare,setup_slack_ns,0.078067
ede_compare,synth_cells,22533
ede_compare,timed_endpoints,27282
ede_compare,wire_length_um,143377
ede_compare_shrunk,bench_cycles,13731
ede_compare_shrunk,bench_words_per_kcycle,1000
ede_compare_shrunk,cell_area_um2,4526.39
ede_compare_shrunk,core_area_um2,12607.4
ede_compare_shrunk,die_area_um2,12821.1
ede_compare_shrunk,excepted_endpoints,0
ede_compare_shrunk,exceptions,2
ede_compare_shrunk,hold_slack_ns,0.002386
ede_compare_shrunk,period_ns,0.941
ede_compare_shrunk,power_mw,39.3336
ede_compare_shrunk,setup_slack_ns,0.050338
ede_compare_shrunk,synth_cells,22533
ede_compare_shrunk,timed_endpoints,27282
ede_compare_shrunk,wire_length_um,183192
ede_group,bench_cycles,13731
ede_group,bench_words_per_kcycle,1000
ede_group,cell_area_um2,5210.54
ede_group,core_area_um2,20039.7
ede_group,die_area_um2,20379.3
ede_group,excepted_endpoints,0
ede_group,exceptions,2
ede_group,hold_slack_ns,0.005312
ede_group,period_ns,0.941
ede_group,power_mw,31.7097
ede_group,setup_slack_ns,0.053624
ede_group,synth_cells,26388
ede_group,timed_endpoints,32240
ede_group,wire_length_um,211748
