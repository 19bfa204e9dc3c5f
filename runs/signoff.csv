name,figure,value
pae_port,bench_key_switch_cycles,4
pae_port,bench_message_interval_cycles,97.5
pae_port,bench_message_interval_receive_cycles,98
pae_port,bench_message_interval_transmit_cycles,97.67
pae_port,bench_peak_end_ns,5873.53
pae_port,bench_peak_start_ns,1394.15
pae_port,bench_tag_latency_3block_cycles,297
pae_port,bench_tag_latency_cycles,228
pae_port,bench_tag_latency_trailing_cycles,238
pae_port,cell_area_um2,10100.1
pae_port,core_area_um2,29561.2
pae_port,die_area_um2,30308.7
pae_port,excepted_endpoints,0
pae_port,exceptions,4
pae_port,hold_slack_ns,0.005792
pae_port,period_ns,1.176
pae_port,power_mw,47.863
pae_port,setup_slack_ns,0.010883
pae_port,synth_cells,71946
pae_port,timed_endpoints,46940
pae_port,wire_length_um,501248
pae_top,bench_key_switch_cycles,4
pae_top,bench_message_interval_cycles,97.5
pae_top,bench_message_interval_receive_cycles,98
pae_top,bench_message_interval_transmit_cycles,97.67
pae_top,bench_peak_end_ns,5873.53
pae_top,bench_peak_start_ns,1394.15
pae_top,bench_tag_latency_3block_cycles,297
pae_top,bench_tag_latency_cycles,228
pae_top,bench_tag_latency_trailing_cycles,238
pae_top,cell_area_um2,5675.08
pae_top,core_area_um2,278487
pae_top,die_area_um2,280902
pae_top,excepted_endpoints,5132
pae_top,exceptions,22
pae_top,hold_slack_ns,0.000799
pae_top,max_delays_ns,1.176
pae_top,period_ns,1.176
pae_top,power_mw,389.529
pae_top,setup_slack_ns,0.012875
pae_top,synth_cells,27027
pae_top,timed_endpoints,26680
pae_top,wire_length_um,524535
