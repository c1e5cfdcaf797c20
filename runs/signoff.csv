name,figure,value
link_group,bench_input_latency_spread_cycles,0
link_group,bench_link_words_per_bx,8
link_group,bench_release_latency_cycles,6
link_group,bench_release_latency_spread_cycles,0
link_group,cell_area_um2,6965.8
link_group,core_area_um2,17855.4
link_group,die_area_um2,18199
link_group,excepted_endpoints,108
link_group,exceptions,7
link_group,hold_slack_ns,0.009688
link_group,max_delays_ns,0.693
link_group,period_ns,0.693
link_group,power_mw,83.0706
link_group,setup_slack_ns,0.017173
link_group,synth_cells,29631
link_group,timed_endpoints,36442
link_group,wire_length_um,262698
lsync_top,bench_input_latency_spread_cycles,0
lsync_top,bench_link_words_per_bx,8
lsync_top,bench_release_latency_cycles,6
lsync_top,bench_release_latency_spread_cycles,0
lsync_top,cell_area_um2,13035.6
lsync_top,core_area_um2,141073
lsync_top,die_area_um2,141934
lsync_top,excepted_endpoints,136
lsync_top,exceptions,10
lsync_top,hold_slack_ns,0.00787
lsync_top,max_delays_ns,0.693
lsync_top,period_ns,0.693
lsync_top,power_mw,513.733
lsync_top,setup_slack_ns,0.017674
lsync_top,synth_cells,46677
lsync_top,timed_endpoints,75538
lsync_top,wire_length_um,546425
