name,figure,value
link_group,bench_input_latency_spread_cycles,0
link_group,bench_link_words_per_bx,8
link_group,bench_release_latency_cycles,6
link_group,bench_release_latency_spread_cycles,0
link_group,cell_area_um2,7072.73
link_group,core_area_um2,17855.4
link_group,die_area_um2,18199
link_group,excepted_endpoints,104
link_group,exceptions,6
link_group,hold_slack_ns,0.010888
link_group,max_delays_ns,0.693
link_group,period_ns,0.693
link_group,power_mw,95.6741
link_group,setup_slack_ns,0.020411
link_group,synth_cells,33155
link_group,timed_endpoints,34682
link_group,wire_length_um,260886
link_group_eco,bench_input_latency_spread_cycles,0
link_group_eco,bench_link_words_per_bx,8
link_group_eco,bench_release_latency_cycles,6
link_group_eco,bench_release_latency_spread_cycles,0
link_group_eco,cell_area_um2,7072.73
link_group_eco,core_area_um2,17855.4
link_group_eco,die_area_um2,18199
link_group_eco,excepted_endpoints,104
link_group_eco,exceptions,6
link_group_eco,hold_slack_ns,0.010888
link_group_eco,max_delays_ns,0.693
link_group_eco,period_ns,0.693
link_group_eco,power_mw,95.6769
link_group_eco,setup_slack_ns,0.020266
link_group_eco,synth_cells,32997
link_group_eco,timed_endpoints,34682
link_group_eco,wire_length_um,261709
lsync_top,bench_input_latency_spread_cycles,0
lsync_top,bench_link_words_per_bx,8
lsync_top,bench_release_latency_cycles,6
lsync_top,bench_release_latency_spread_cycles,0
lsync_top,cell_area_um2,12520.4
lsync_top,core_area_um2,141073
lsync_top,die_area_um2,141934
lsync_top,excepted_endpoints,130
lsync_top,exceptions,9
lsync_top,hold_slack_ns,0.006136
lsync_top,max_delays_ns,0.693
lsync_top,period_ns,0.693
lsync_top,power_mw,600.163
lsync_top,setup_slack_ns,0.011654
lsync_top,synth_cells,43175
lsync_top,timed_endpoints,75350
lsync_top,wire_length_um,525364
lsync_top_eco,bench_input_latency_spread_cycles,0
lsync_top_eco,bench_link_words_per_bx,8
lsync_top_eco,bench_release_latency_cycles,6
lsync_top_eco,bench_release_latency_spread_cycles,0
lsync_top_eco,cell_area_um2,12520.4
lsync_top_eco,core_area_um2,141073
lsync_top_eco,die_area_um2,141934
lsync_top_eco,excepted_endpoints,130
lsync_top_eco,exceptions,9
lsync_top_eco,hold_slack_ns,0.006136
lsync_top_eco,max_delays_ns,0.693
lsync_top_eco,period_ns,0.693
lsync_top_eco,power_mw,600.18
lsync_top_eco,setup_slack_ns,0.011654
lsync_top_eco,synth_cells,43175
lsync_top_eco,timed_endpoints,75350
lsync_top_eco,wire_length_um,525364
