name,figure,value
cluster_hub,bench_cycles,4017
cluster_hub,bench_free_port_wait_cycles,10
cluster_hub,bench_multicast_latency_cycles,5
cluster_hub,bench_multicast_wait_cycles,29
cluster_hub,bench_neighbour_operands_per_lane_cycle,1
cluster_hub,bench_operands_per_cycle,15.91
cluster_hub,bench_operands_per_lane_cycle,0.9944
cluster_hub,bench_pin_latency_cycles,6
cluster_hub,bench_stalled_multicast_rate_ratio,1.003
cluster_hub,bench_stalled_receiver_rate_ratio,0.95
cluster_hub,bench_uncontended_latency_cycles,5
cluster_hub,bench_window_end_ns,1808
cluster_hub,bench_window_start_ns,448
cluster_hub,cell_area_um2,51895.5
cluster_hub,core_area_um2,96346.5
cluster_hub,die_area_um2,97899.2
cluster_hub,hold_slack_ns,0.001092
cluster_hub,period_ns,0.68
cluster_hub,power_mw,492.703
cluster_hub,setup_slack_ns,0.005209
cluster_hub,synth_cells,230251
cluster_hub,wire_length_um,3.46444e+06
