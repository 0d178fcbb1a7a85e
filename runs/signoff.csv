name,figure,value
trk_group,bench_channels_tracking,24
trk_group,bench_cycles,231726
trk_group,bench_engine_msps,44.338
trk_group,bench_records,136
trk_group,bench_tracking_from_ns,1.49508e+06
trk_group,bench_tracking_to_ns,1.70765e+06
trk_group,cell_area_um2,521052
trk_group,core_area_um2,1.28376e+06
trk_group,die_area_um2,1.33302e+06
trk_group,excepted_endpoints,8
trk_group,exceptions,8
trk_group,hold_slack_ns,0.093558
trk_group,max_delays_ns,5
trk_group,period_ns,7.518
trk_group,power_mw,38.5686
trk_group,setup_slack_ns,1.2508
trk_group,synth_cells,15913
trk_group,timed_endpoints,24615
trk_group,wire_length_um,1.40548e+06
