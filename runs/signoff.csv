name,figure,value
chain_group,bench_lanes,2
chain_group,bench_pass_cycles,20480
chain_group,cell_area_um2,8458.28
chain_group,core_area_um2,16960.6
chain_group,die_area_um2,17529.8
chain_group,excepted_endpoints,552
chain_group,exceptions,6
chain_group,hold_slack_ns,0.002499
chain_group,max_delays_ns,0.7407
chain_group,period_ns,0.7407
chain_group,power_mw,54.8186
chain_group,setup_slack_ns,0.009582
chain_group,synth_cells,41433
chain_group,timed_endpoints,46744
chain_group,wire_length_um,446688
chain_group-eco,bench_lanes,2
chain_group-eco,bench_pass_cycles,20480
chain_group-eco,cell_area_um2,8474.28
chain_group-eco,core_area_um2,16960.6
chain_group-eco,die_area_um2,17529.8
chain_group-eco,excepted_endpoints,552
chain_group-eco,exceptions,6
chain_group-eco,hold_slack_ns,0.002358
chain_group-eco,max_delays_ns,0.7407
chain_group-eco,period_ns,0.7407
chain_group-eco,power_mw,54.8263
chain_group-eco,setup_slack_ns,0.009536
chain_group-eco,synth_cells,42076
chain_group-eco,timed_endpoints,46744
chain_group-eco,wire_length_um,450078
skimmer_cal,bench_lanes,2
skimmer_cal,bench_pass_cycles,20480
skimmer_cal,cell_area_um2,6186
skimmer_cal,core_area_um2,76136
skimmer_cal,die_area_um2,236040
skimmer_cal,excepted_endpoints,1046
skimmer_cal,exceptions,29
skimmer_cal,hold_slack_ns,0.000575
skimmer_cal,max_delays_ns,32.7752
skimmer_cal,pass_work,40960
skimmer_cal,period_ns,0.7407
skimmer_cal,power_mw,481.866
skimmer_cal,setup_slack_ns,0.014638
skimmer_cal,synth_cells,19176
skimmer_cal,timed_endpoints,42976
skimmer_cal,wire_length_um,1.97297e+06
skimmer_cal-1.2,bench_lanes,2
skimmer_cal-1.2,bench_pass_cycles,20480
skimmer_cal-1.2,cell_area_um2,6195.81
skimmer_cal-1.2,core_area_um2,76136
skimmer_cal-1.2,die_area_um2,236040
skimmer_cal-1.2,excepted_endpoints,1046
skimmer_cal-1.2,exceptions,29
skimmer_cal-1.2,hold_slack_ns,0.000622
skimmer_cal-1.2,max_delays_ns,32.7752
skimmer_cal-1.2,pass_work,40960
skimmer_cal-1.2,period_ns,0.7407
skimmer_cal-1.2,power_mw,481.938
skimmer_cal-1.2,setup_slack_ns,0.013926
skimmer_cal-1.2,synth_cells,19239
skimmer_cal-1.2,timed_endpoints,42984
skimmer_cal-1.2,wire_length_um,1.97428e+06
skimmer_cal-1.3,bench_lanes,2
skimmer_cal-1.3,bench_pass_cycles,20480
skimmer_cal-1.3,cell_area_um2,6222.96
skimmer_cal-1.3,core_area_um2,76136
skimmer_cal-1.3,die_area_um2,236040
skimmer_cal-1.3,excepted_endpoints,1046
skimmer_cal-1.3,exceptions,29
skimmer_cal-1.3,hold_slack_ns,0.00064
skimmer_cal-1.3,max_delays_ns,32.7752
skimmer_cal-1.3,pass_work,40960
skimmer_cal-1.3,period_ns,0.7407
skimmer_cal-1.3,power_mw,481.974
skimmer_cal-1.3,setup_slack_ns,0.014638
skimmer_cal-1.3,synth_cells,19457
skimmer_cal-1.3,timed_endpoints,43004
skimmer_cal-1.3,wire_length_um,1.97922e+06
skimmer_cal-eco,bench_lanes,2
skimmer_cal-eco,bench_pass_cycles,20480
skimmer_cal-eco,cell_area_um2,6195.81
skimmer_cal-eco,core_area_um2,76136
skimmer_cal-eco,die_area_um2,236040
skimmer_cal-eco,excepted_endpoints,1046
skimmer_cal-eco,exceptions,29
skimmer_cal-eco,hold_slack_ns,0.000622
skimmer_cal-eco,max_delays_ns,32.7752
skimmer_cal-eco,pass_work,40960
skimmer_cal-eco,period_ns,0.7407
skimmer_cal-eco,power_mw,481.876
skimmer_cal-eco,setup_slack_ns,0.013926
skimmer_cal-eco,synth_cells,19239
skimmer_cal-eco,timed_endpoints,42984
skimmer_cal-eco,wire_length_um,1.97428e+06
