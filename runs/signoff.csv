name,figure,value
prach,bench_group_cycles,195480
prach,cell_area_um2,8930.76
prach,core_area_um2,35631.8
prach,die_area_um2,37314.9
prach,excepted_endpoints,19122
prach,exceptions,10
prach,hold_slack_ns,0.00644
prach,max_delays_ns,21.638
prach,period_ns,1
prach,power_mw,122.687
prach,setup_slack_ns,0.022818
prach,synth_cells,55028
prach,timed_endpoints,41716
prach,wire_length_um,319200
prach_1g1,bench_group_cycles,195496
prach_1g1,cell_area_um2,9026.96
prach_1g1,core_area_um2,35631.8
prach_1g1,die_area_um2,37314.9
prach_1g1,excepted_endpoints,18888
prach_1g1,exceptions,10
prach_1g1,hold_slack_ns,0.009399
prach_1g1,max_delays_ns,21.547
prach_1g1,period_ns,0.909
prach_1g1,power_mw,134.147
prach_1g1,setup_slack_ns,0.03523
prach_1g1,synth_cells,55584
prach_1g1,timed_endpoints,41784
prach_1g1,wire_length_um,325330
prach_compact,bench_group_cycles,195480
prach_compact,cell_area_um2,8938.75
prach_compact,core_area_um2,28464.2
prach_compact,die_area_um2,29970.8
prach_compact,excepted_endpoints,18888
prach_compact,exceptions,10
prach_compact,hold_slack_ns,0.009247
prach_compact,max_delays_ns,21.638
prach_compact,period_ns,1
prach_compact,power_mw,122.852
prach_compact,setup_slack_ns,0.040685
prach_compact,synth_cells,55081
prach_compact,timed_endpoints,41784
prach_compact,wire_length_um,321112
prach_eco,bench_group_cycles,195480
prach_eco,cell_area_um2,8948.59
prach_eco,core_area_um2,35631.8
prach_eco,die_area_um2,37314.9
prach_eco,excepted_endpoints,19170
prach_eco,exceptions,10
prach_eco,hold_slack_ns,0.006435
prach_eco,max_delays_ns,21.638
prach_eco,period_ns,1
prach_eco,power_mw,122.71
prach_eco,setup_slack_ns,0.022731
prach_eco,synth_cells,55081
prach_eco,timed_endpoints,41784
prach_eco,wire_length_um,321451
