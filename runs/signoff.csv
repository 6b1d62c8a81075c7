name,figure,value
nsu_partition,bench_step_cycles,512
nsu_partition,cell_area_um2,572842
nsu_partition,core_area_um2,1.18322e+06
nsu_partition,die_area_um2,1.20017e+06
nsu_partition,excepted_endpoints,0
nsu_partition,exceptions,2
nsu_partition,hold_slack_ns,0.093208
nsu_partition,period_ns,7.14
nsu_partition,power_mw,27.1079
nsu_partition,setup_slack_ns,0.090443
nsu_partition,synth_cells,30815
nsu_partition,timed_endpoints,21088
nsu_partition,wire_length_um,2.00367e+06
nsu_partition_eco,bench_step_cycles,512
nsu_partition_eco,cell_area_um2,578774
nsu_partition_eco,core_area_um2,1.18322e+06
nsu_partition_eco,die_area_um2,1.20017e+06
nsu_partition_eco,excepted_endpoints,0
nsu_partition_eco,exceptions,2
nsu_partition_eco,hold_slack_ns,0.091605
nsu_partition_eco,period_ns,7.14
nsu_partition_eco,power_mw,27.3094
nsu_partition_eco,setup_slack_ns,0.019664
nsu_partition_eco,synth_cells,30989
nsu_partition_eco,timed_endpoints,21088
nsu_partition_eco,wire_length_um,2.05386e+06
nsu_top,bench_step_cycles,512
nsu_top,cell_area_um2,614055
nsu_top,core_area_um2,6.0438e+06
nsu_top,die_area_um2,6.15074e+06
nsu_top,excepted_endpoints,1180
nsu_top,exceptions,20
nsu_top,hold_slack_ns,0.06292
nsu_top,max_delays_ns,7.14
nsu_top,period_ns,7.14
nsu_top,power_mw,129.147
nsu_top,setup_slack_ns,0.060575
nsu_top,synth_cells,22744
nsu_top,timed_endpoints,19442
nsu_top,wire_length_um,2.42499e+06
nsu_top_eco,bench_step_cycles,512
nsu_top_eco,cell_area_um2,614055
nsu_top_eco,core_area_um2,6.0438e+06
nsu_top_eco,die_area_um2,6.15074e+06
nsu_top_eco,excepted_endpoints,1180
nsu_top_eco,exceptions,20
nsu_top_eco,hold_slack_ns,0.06292
nsu_top_eco,max_delays_ns,7.14
nsu_top_eco,period_ns,7.14
nsu_top_eco,power_mw,129.954
nsu_top_eco,setup_slack_ns,0.060575
nsu_top_eco,synth_cells,22744
nsu_top_eco,timed_endpoints,19442
nsu_top_eco,wire_length_um,2.42499e+06
