name,figure,value
proj_tile,bench_power_full_load_from_ns,186.554
proj_tile,bench_power_full_load_to_ns,788.794
proj_tile,cell_area_um2,3339.11
proj_tile,core_area_um2,6135.06
proj_tile,die_area_um2,6478.1
proj_tile,excepted_endpoints,0
proj_tile,exceptions,2
proj_tile,hold_slack_ns,0.01037
proj_tile,period_ns,0.941
proj_tile,power_mw,11.2584
proj_tile,setup_slack_ns,0.007615
proj_tile,synth_cells,25261
proj_tile,timed_endpoints,11812
proj_tile,wire_length_um,132466
proj_top,bench_event_interval_cycles,32
proj_top,bench_latency_cycles,11
proj_top,bench_power_empty_events_from_ns,156.442
proj_top,bench_power_empty_events_to_ns,547.898
proj_top,bench_power_full_load_from_ns,2113.72
proj_top,bench_power_full_load_to_ns,2715.96
proj_top,bench_power_no_frames_from_ns,608.122
proj_top,bench_power_no_frames_to_ns,1089.91
proj_top,cell_area_um2,3174.85
proj_top,core_area_um2,179748
proj_top,die_area_um2,181862
proj_top,excepted_endpoints,38
proj_top,exceptions,6
proj_top,hold_slack_ns,0.004703
proj_top,max_delays_ns,0.47
proj_top,period_ns,0.941
proj_top,power_mw,251.756
proj_top,setup_slack_ns,0.005384
proj_top,synth_cells,12353
proj_top,timed_endpoints,20504
proj_top,wire_length_um,435867
