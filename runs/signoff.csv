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
nsu_top,bench_step_cycles,512
nsu_top,cell_area_um2,566975
nsu_top,core_area_um2,6.0438e+06
nsu_top,die_area_um2,6.15074e+06
nsu_top,excepted_endpoints,1172
nsu_top,exceptions,20
nsu_top,hold_slack_ns,0.097679
nsu_top,max_delays_ns,7.14
nsu_top,period_ns,7.14
nsu_top,power_mw,124.524
nsu_top,setup_slack_ns,0.064317
nsu_top,synth_cells,22753
nsu_top,timed_endpoints,19432
nsu_top,wire_length_um,2.36838e+06
