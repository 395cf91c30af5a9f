name,figure,value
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
