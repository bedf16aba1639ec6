name,figure,value
rob_port,bench_latency_cycles,12
rob_port,bench_single_flow_cycles_per_write,2
rob_port,bench_writes_per_32_cycles,16
rob_port,cell_area_um2,2725.75
rob_port,core_area_um2,4667.2
rob_port,die_area_um2,4816.21
rob_port,excepted_endpoints,16
rob_port,exceptions,7
rob_port,hold_slack_ns,0.009019
rob_port,max_delays_ns,1
rob_port,period_ns,1
rob_port,power_mw,4.94629
rob_port,setup_slack_ns,0.018127
rob_port,synth_cells,14904
rob_port,timed_endpoints,20418
rob_port,wire_length_um,142411
rob_top,bench_latency_cycles,12
rob_top,bench_single_flow_cycles_per_write,2
rob_top,bench_writes_per_32_cycles,16
rob_top,cell_area_um2,9919.81
rob_top,core_area_um2,114922
rob_top,die_area_um2,116585
rob_top,die_aspect,2.74705
rob_top,excepted_endpoints,78
rob_top,exceptions,12
rob_top,hold_slack_ns,0.006303
rob_top,max_delays_ns,4.514
rob_top,period_ns,1
rob_top,power_mw,129.215
rob_top,setup_slack_ns,0.031628
rob_top,synth_cells,48688
rob_top,timed_endpoints,65714
rob_top,wire_length_um,1.43014e+06
