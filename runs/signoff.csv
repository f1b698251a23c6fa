name,figure,value
tne_link,bench_busy_from_ns,1934.5
tne_link,bench_busy_to_ns,3173.5
tne_link,bench_cable_round_trip_ns,200.98
tne_link,bench_datagram_cycles,18.92
tne_link,bench_dropped_datagrams,0
tne_link,bench_lane_skew_ns,23.58
tne_link,bench_link0_ack_wait_ns,239.12
tne_link,bench_link0_dropped,0
tne_link,bench_link0_retried,0
tne_link,bench_link0_space_wait_cycles,1216
tne_link,bench_link1_ack_wait_ns,241.02
tne_link,bench_link1_dropped,0
tne_link,bench_link1_retried,0
tne_link,bench_link1_space_wait_cycles,1232
tne_link,bench_link2_ack_wait_ns,240.36
tne_link,bench_link2_dropped,0
tne_link,bench_link2_retried,0
tne_link,bench_link2_space_wait_cycles,1172
tne_link,bench_link3_ack_wait_ns,232.49
tne_link,bench_link3_dropped,0
tne_link,bench_link3_retried,0
tne_link,bench_link3_space_wait_cycles,1379
tne_link,bench_link4_ack_wait_ns,241.92
tne_link,bench_link4_dropped,0
tne_link,bench_link4_retried,0
tne_link,bench_link4_space_wait_cycles,1369
tne_link,bench_link5_ack_wait_ns,244.51
tne_link,bench_link5_dropped,0
tne_link,bench_link5_retried,0
tne_link,bench_link5_space_wait_cycles,1192
tne_link,bench_link6_ack_wait_ns,232.49
tne_link,bench_link6_dropped,0
tne_link,bench_link6_retried,0
tne_link,bench_link6_space_wait_cycles,1226
tne_link,bench_link7_ack_wait_ns,236.17
tne_link,bench_link7_dropped,0
tne_link,bench_link7_retried,0
tne_link,bench_link7_space_wait_cycles,1310
tne_link,bench_ppm_spread,400
tne_link,bench_retried_datagrams,0
tne_link,bench_rx_latency_cycles,23
tne_link,bench_skew_link_lane_skew_ns,27.1
tne_link,bench_space_exact_cycles,3141
tne_link,bench_unpermitted_datagrams,0
tne_link,bench_w_stall_cycles,12
tne_link,bench_west_alone_datagram_cycles,18.73
tne_link,bench_west_alone_w_stall_cycles,3
tne_link,cell_area_um2,6651.98
tne_link,core_area_um2,14247.3
tne_link,die_area_um2,14774.8
tne_link,excepted_endpoints,1244
tne_link,exceptions,16
tne_link,hold_slack_ns,0.001703
tne_link,max_delays_ns,0.8
tne_link,period_ns,1
tne_link,power_mw,27.3322
tne_link,setup_slack_ns,0.010288
tne_link,synth_cells,33252
tne_link,timed_endpoints,42252
tne_link,wire_length_um,265367
tne_top,bench_busy_from_ns,1934.5
tne_top,bench_busy_to_ns,3173.5
tne_top,bench_cable_round_trip_ns,200.98
tne_top,bench_datagram_cycles,18.92
tne_top,bench_dropped_datagrams,0
tne_top,bench_lane_skew_ns,23.58
tne_top,bench_link0_ack_wait_ns,239.12
tne_top,bench_link0_dropped,0
tne_top,bench_link0_retried,0
tne_top,bench_link0_space_wait_cycles,1216
tne_top,bench_link1_ack_wait_ns,241.02
tne_top,bench_link1_dropped,0
tne_top,bench_link1_retried,0
tne_top,bench_link1_space_wait_cycles,1232
tne_top,bench_link2_ack_wait_ns,240.36
tne_top,bench_link2_dropped,0
tne_top,bench_link2_retried,0
tne_top,bench_link2_space_wait_cycles,1172
tne_top,bench_link3_ack_wait_ns,232.49
tne_top,bench_link3_dropped,0
tne_top,bench_link3_retried,0
tne_top,bench_link3_space_wait_cycles,1379
tne_top,bench_link4_ack_wait_ns,241.92
tne_top,bench_link4_dropped,0
tne_top,bench_link4_retried,0
tne_top,bench_link4_space_wait_cycles,1369
tne_top,bench_link5_ack_wait_ns,244.51
tne_top,bench_link5_dropped,0
tne_top,bench_link5_retried,0
tne_top,bench_link5_space_wait_cycles,1192
tne_top,bench_link6_ack_wait_ns,232.49
tne_top,bench_link6_dropped,0
tne_top,bench_link6_retried,0
tne_top,bench_link6_space_wait_cycles,1226
tne_top,bench_link7_ack_wait_ns,236.17
tne_top,bench_link7_dropped,0
tne_top,bench_link7_retried,0
tne_top,bench_link7_space_wait_cycles,1310
tne_top,bench_ppm_spread,400
tne_top,bench_retried_datagrams,0
tne_top,bench_rx_latency_cycles,23
tne_top,bench_skew_link_lane_skew_ns,27.1
tne_top,bench_space_exact_cycles,3141
tne_top,bench_unpermitted_datagrams,0
tne_top,bench_w_stall_cycles,12
tne_top,bench_west_alone_datagram_cycles,18.73
tne_top,bench_west_alone_w_stall_cycles,3
tne_top,cell_area_um2,12843.5
tne_top,core_area_um2,199908
tne_top,die_area_um2,205141
tne_top,excepted_endpoints,744
tne_top,exceptions,11
tne_top,hold_slack_ns,-0.035198
tne_top,max_delays_ns,1
tne_top,period_ns,1
tne_top,power_mw,261.621
tne_top,setup_slack_ns,-0.131734
tne_top,synth_cells,48460
tne_top,timed_endpoints,79442
tne_top,wire_length_um,1.53297e+06
