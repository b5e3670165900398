name,figure,value
fsi_part,bench_samples_per_kcycle,2667
fsi_part,cell_area_um2,620381
fsi_part,core_area_um2,1.26204e+06
fsi_part,die_area_um2,1.27764e+06
fsi_part,excepted_endpoints,9428
fsi_part,exceptions,12
fsi_part,hold_slack_ns,0.125712
fsi_part,max_delays_ns,29
fsi_part,period_ns,6.666
fsi_part,power_mw,40.1389
fsi_part,setup_slack_ns,0.386832
fsi_part,synth_cells,31894
fsi_part,timed_endpoints,28376
fsi_part,wire_length_um,1.45092e+06
