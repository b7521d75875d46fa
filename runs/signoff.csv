name,figure,value
dmig_port,bench_batch_copy_bytes_per_cycle,11.315
dmig_port,bench_copy_bytes_per_cycle,16
dmig_port,bench_cycles,10609
dmig_port,bench_hit_latency_cycles,7
dmig_port,bench_req_per_cycle,1
dmig_port,cell_area_um2,3254.3
dmig_port,core_area_um2,11202.1
dmig_port,die_area_um2,11690.1
dmig_port,excepted_endpoints,0
dmig_port,exceptions,3
dmig_port,hold_slack_ns,0.013814
dmig_port,period_ns,1
dmig_port,power_mw,36.773
dmig_port,setup_slack_ns,0.031838
dmig_port,synth_cells,15603
dmig_port,timed_endpoints,20500
dmig_port,wire_length_um,139259
dmig_port_eco,bench_batch_copy_bytes_per_cycle,11.315
dmig_port_eco,bench_copy_bytes_per_cycle,16
dmig_port_eco,bench_cycles,10609
dmig_port_eco,bench_hit_latency_cycles,7
dmig_port_eco,bench_req_per_cycle,1
dmig_port_eco,cell_area_um2,3259.68
dmig_port_eco,core_area_um2,11202.1
dmig_port_eco,die_area_um2,11690.1
dmig_port_eco,excepted_endpoints,0
dmig_port_eco,exceptions,3
dmig_port_eco,hold_slack_ns,0.013812
dmig_port_eco,period_ns,1
dmig_port_eco,power_mw,36.7734
dmig_port_eco,setup_slack_ns,0.031837
dmig_port_eco,synth_cells,15540
dmig_port_eco,timed_endpoints,20500
dmig_port_eco,wire_length_um,139422
dmig_port_w4,bench_batch_copy_bytes_per_cycle,11.315
dmig_port_w4,bench_copy_bytes_per_cycle,16
dmig_port_w4,bench_cycles,10609
dmig_port_w4,bench_hit_latency_cycles,7
dmig_port_w4,bench_req_per_cycle,1
dmig_port_w4,cell_area_um2,3345.94
dmig_port_w4,core_area_um2,12670.8
dmig_port_w4,die_area_um2,13190.6
dmig_port_w4,excepted_endpoints,0
dmig_port_w4,exceptions,3
dmig_port_w4,hold_slack_ns,0.013448
dmig_port_w4,period_ns,1
dmig_port_w4,power_mw,44.7986
dmig_port_w4,setup_slack_ns,0.023964
dmig_port_w4,synth_cells,16091
dmig_port_w4,timed_endpoints,20958
dmig_port_w4,wire_length_um,147077
dmig_top,bench_batch_copy_bytes_per_cycle,11.315
dmig_top,bench_copy_bytes_per_cycle,16
dmig_top,bench_cycles,10609
dmig_top,bench_hit_latency_cycles,7
dmig_top,bench_req_per_cycle,1
dmig_top,cell_area_um2,7349.19
dmig_top,core_area_um2,170285
dmig_top,die_area_um2,172351
dmig_top,excepted_endpoints,1676
dmig_top,exceptions,11
dmig_top,hold_slack_ns,0.01203
dmig_top,max_delays_ns,1
dmig_top,period_ns,1
dmig_top,power_mw,205.68
dmig_top,setup_slack_ns,0.012351
dmig_top,synth_cells,27574
dmig_top,timed_endpoints,49326
dmig_top,wire_length_um,487205
dmig_top_eco,bench_batch_copy_bytes_per_cycle,11.315
dmig_top_eco,bench_copy_bytes_per_cycle,16
dmig_top_eco,bench_cycles,10609
dmig_top_eco,bench_hit_latency_cycles,7
dmig_top_eco,bench_req_per_cycle,1
dmig_top_eco,cell_area_um2,7510.7
dmig_top_eco,core_area_um2,170285
dmig_top_eco,die_area_um2,172351
dmig_top_eco,excepted_endpoints,1680
dmig_top_eco,exceptions,11
dmig_top_eco,hold_slack_ns,0.012318
dmig_top_eco,max_delays_ns,1
dmig_top_eco,period_ns,1
dmig_top_eco,power_mw,205.751
dmig_top_eco,setup_slack_ns,0.018142
dmig_top_eco,synth_cells,27217
dmig_top_eco,timed_endpoints,49314
dmig_top_eco,wire_length_um,485046
dmig_top_w4,bench_batch_copy_bytes_per_cycle,11.315
dmig_top_w4,bench_copy_bytes_per_cycle,16
dmig_top_w4,bench_cycles,10609
dmig_top_w4,bench_hit_latency_cycles,7
dmig_top_w4,bench_req_per_cycle,1
dmig_top_w4,cell_area_um2,7084.45
dmig_top_w4,core_area_um2,190374
dmig_top_w4,die_area_um2,192559
dmig_top_w4,excepted_endpoints,1680
dmig_top_w4,exceptions,11
dmig_top_w4,hold_slack_ns,0.010376
dmig_top_w4,max_delays_ns,1
dmig_top_w4,period_ns,1
dmig_top_w4,power_mw,236.753
dmig_top_w4,setup_slack_ns,0.011874
dmig_top_w4,synth_cells,27217
dmig_top_w4,timed_endpoints,49326
dmig_top_w4,wire_length_um,495930
