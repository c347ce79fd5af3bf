name,figure,value
ring_stop,bench_buffer_peak_slots,64
ring_stop,bench_cycles,5829
ring_stop,bench_first_edge_after_reset,3
ring_stop,bench_held_flits,144
ring_stop,bench_inject_burst_packets,5
ring_stop,bench_inject_packets_per_kcycle,500
ring_stop,bench_lowered_limit_drain_cycles,642
ring_stop,bench_max_lap,0
ring_stop,bench_reservation_chances,1323
ring_stop,bench_sink_flits_per_kcycle,1000
ring_stop,bench_split_packets,0
ring_stop,bench_starved_inject_wait_cycles,54
ring_stop,bench_throttle_all_least_inject,1000
ring_stop,bench_throttle_one_least_inject,20
ring_stop,bench_throttled_queue_flits,32
ring_stop,bench_workload_end_ns,4803
ring_stop,bench_workload_start_ns,1248
ring_stop,cell_area_um2,5561.25
ring_stop,core_area_um2,10315.6
ring_stop,die_area_um2,10786.9
ring_stop,excepted_endpoints,1180
ring_stop,exceptions,7
ring_stop,hold_slack_ns,0.001035
ring_stop,max_delays_ns,0.8888
ring_stop,multicycles,1
ring_stop,period_ns,0.8888
ring_stop,power_mw,16.4529
ring_stop,setup_slack_ns,0.014249
ring_stop,synth_cells,20824
ring_stop,timed_endpoints,40206
ring_stop,wire_length_um,321678
updraft_ring,bench_buffer_peak_slots,64
updraft_ring,bench_cycles,5829
updraft_ring,bench_depth_inject_packets_per_kcycle,500
updraft_ring,bench_first_edge_after_reset,3
updraft_ring,bench_held_flits,144
updraft_ring,bench_inject_burst_packets,5
updraft_ring,bench_inject_packets_per_kcycle,500
updraft_ring,bench_lowered_limit_drain_cycles,642
updraft_ring,bench_max_lap,0
updraft_ring,bench_reservation_chances,1323
updraft_ring,bench_sink_flits_per_kcycle,1000
updraft_ring,bench_split_packets,0
updraft_ring,bench_starved_inject_wait_cycles,54
updraft_ring,bench_throttle_all_least_inject,1000
updraft_ring,bench_throttle_one_least_inject,20
updraft_ring,bench_throttled_queue_flits,32
updraft_ring,bench_workload_end_ns,4803
updraft_ring,bench_workload_start_ns,1248
updraft_ring,cell_area_um2,7128.09
updraft_ring,core_area_um2,74520.7
updraft_ring,die_area_um2,76122.2
updraft_ring,excepted_endpoints,86
updraft_ring,exceptions,8
updraft_ring,hold_slack_ns,0.002094
updraft_ring,max_delays_ns,0.8888
updraft_ring,period_ns,0.8888
updraft_ring,power_mw,252.949
updraft_ring,setup_slack_ns,0.008756
updraft_ring,synth_cells,33334
updraft_ring,timed_endpoints,55011
updraft_ring,wire_length_um,470140
