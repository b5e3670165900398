name,figure,value
fsi_part,bench_idle_end_ns,24005
fsi_part,bench_idle_start_ns,4007
fsi_part,bench_samples_per_kcycle,667
fsi_part,cell_area_um2,622842
fsi_part,core_area_um2,1.26204e+06
fsi_part,die_area_um2,1.27764e+06
fsi_part,excepted_endpoints,9498
fsi_part,exceptions,12
fsi_part,hold_slack_ns,0.130389
fsi_part,max_delays_ns,29
fsi_part,period_ns,6.666
fsi_part,power_mw,49.0319
fsi_part,setup_slack_ns,0.447466
fsi_part,synth_cells,32299
fsi_part,timed_endpoints,28550
fsi_part,wire_length_um,1.41941e+06
fsi_part_eco,bench_idle_end_ns,24005
fsi_part_eco,bench_idle_start_ns,4007
fsi_part_eco,bench_samples_per_kcycle,667
fsi_part_eco,cell_area_um2,625500
fsi_part_eco,core_area_um2,1.26204e+06
fsi_part_eco,die_area_um2,1.27764e+06
fsi_part_eco,excepted_endpoints,9428
fsi_part_eco,exceptions,12
fsi_part_eco,hold_slack_ns,0.122105
fsi_part_eco,max_delays_ns,29
fsi_part_eco,period_ns,6.666
fsi_part_eco,power_mw,49.6141
fsi_part_eco,setup_slack_ns,0.406
fsi_part_eco,synth_cells,32046
fsi_part_eco,timed_endpoints,28376
fsi_part_eco,wire_length_um,1.40226e+06
fsi_part_eco12,bench_idle_end_ns,24005
fsi_part_eco12,bench_idle_start_ns,4007
fsi_part_eco12,bench_samples_per_kcycle,667
fsi_part_eco12,cell_area_um2,626356
fsi_part_eco12,core_area_um2,1.26204e+06
fsi_part_eco12,die_area_um2,1.27764e+06
fsi_part_eco12,excepted_endpoints,9440
fsi_part_eco12,exceptions,12
fsi_part_eco12,hold_slack_ns,0.122105
fsi_part_eco12,max_delays_ns,29
fsi_part_eco12,period_ns,6.666
fsi_part_eco12,power_mw,49.6762
fsi_part_eco12,setup_slack_ns,0.405405
fsi_part_eco12,synth_cells,32127
fsi_part_eco12,timed_endpoints,28406
fsi_part_eco12,wire_length_um,1.41182e+06
fsi_top,bench_idle_end_ns,25862
fsi_top,bench_idle_start_ns,5864
fsi_top,bench_samples_per_kcycle,2666
fsi_top,cell_area_um2,613245
fsi_top,core_area_um2,6.97546e+06
fsi_top,die_area_um2,1.12896e+07
fsi_top,excepted_endpoints,344
fsi_top,exceptions,27
fsi_top,hold_slack_ns,0.136438
fsi_top,max_delays_ns,59.666
fsi_top,period_ns,6.666
fsi_top,power_mw,227.678
fsi_top,setup_slack_ns,0.574089
fsi_top,synth_cells,29710
fsi_top,timed_endpoints,23582
fsi_top,wire_length_um,2.66287e+06
fsi_top_eco,bench_idle_end_ns,25862
fsi_top_eco,bench_idle_start_ns,5864
fsi_top_eco,bench_samples_per_kcycle,2666
fsi_top_eco,cell_area_um2,611807
fsi_top_eco,core_area_um2,6.97546e+06
fsi_top_eco,die_area_um2,1.12896e+07
fsi_top_eco,excepted_endpoints,334
fsi_top_eco,exceptions,27
fsi_top_eco,hold_slack_ns,0.127718
fsi_top_eco,max_delays_ns,59.666
fsi_top_eco,period_ns,6.666
fsi_top_eco,power_mw,229.536
fsi_top_eco,setup_slack_ns,0.502514
fsi_top_eco,synth_cells,29710
fsi_top_eco,timed_endpoints,23577
fsi_top_eco,wire_length_um,2.65337e+06
fsi_top_eco12,bench_idle_end_ns,25862
fsi_top_eco12,bench_idle_start_ns,5864
fsi_top_eco12,bench_samples_per_kcycle,2666
fsi_top_eco12,cell_area_um2,611807
fsi_top_eco12,core_area_um2,6.97546e+06
fsi_top_eco12,die_area_um2,1.12896e+07
fsi_top_eco12,excepted_endpoints,334
fsi_top_eco12,exceptions,27
fsi_top_eco12,hold_slack_ns,0.127718
fsi_top_eco12,max_delays_ns,59.666
fsi_top_eco12,period_ns,6.666
fsi_top_eco12,power_mw,229.783
fsi_top_eco12,setup_slack_ns,0.502514
fsi_top_eco12,synth_cells,29710
fsi_top_eco12,timed_endpoints,23577
fsi_top_eco12,wire_length_um,2.65337e+06
