name,figure,value
madoc_trk,bench_channels_tracking,24
madoc_trk,bench_cycles,231726
madoc_trk,bench_engine_msps,44.338
madoc_trk,bench_records,136
madoc_trk,bench_tracking_from_ns,1.49508e+06
madoc_trk,bench_tracking_to_ns,1.70765e+06
madoc_trk,cell_area_um2,679068
madoc_trk,core_area_um2,8.79493e+06
madoc_trk,die_area_um2,8.97354e+06
madoc_trk,excepted_endpoints,72
madoc_trk,exceptions,14
madoc_trk,hold_slack_ns,0.069016
madoc_trk,max_delays_ns,12.518
madoc_trk,period_ns,7.518
madoc_trk,power_mw,188.766
madoc_trk,setup_slack_ns,1.03565
madoc_trk,synth_cells,27565
madoc_trk,timed_endpoints,29688
madoc_trk,wire_length_um,3.11168e+06
madoc_trk_eco1,bench_channels_tracking,24
madoc_trk_eco1,bench_cycles,231726
madoc_trk_eco1,bench_engine_msps,44.338
madoc_trk_eco1,bench_records,136
madoc_trk_eco1,bench_tracking_from_ns,1.49508e+06
madoc_trk_eco1,bench_tracking_to_ns,1.70765e+06
madoc_trk_eco1,cell_area_um2,682820
madoc_trk_eco1,core_area_um2,8.79493e+06
madoc_trk_eco1,die_area_um2,8.97354e+06
madoc_trk_eco1,excepted_endpoints,72
madoc_trk_eco1,exceptions,14
madoc_trk_eco1,hold_slack_ns,0.069244
madoc_trk_eco1,max_delays_ns,12.518
madoc_trk_eco1,period_ns,7.518
madoc_trk_eco1,power_mw,189.002
madoc_trk_eco1,setup_slack_ns,1.00202
madoc_trk_eco1,synth_cells,28277
madoc_trk_eco1,timed_endpoints,29760
madoc_trk_eco1,wire_length_um,3.15014e+06
madoc_trk_eco2,bench_channels_tracking,24
madoc_trk_eco2,bench_cycles,231726
madoc_trk_eco2,bench_engine_msps,44.338
madoc_trk_eco2,bench_records,136
madoc_trk_eco2,bench_tracking_from_ns,1.49508e+06
madoc_trk_eco2,bench_tracking_to_ns,1.70765e+06
madoc_trk_eco2,cell_area_um2,713589
madoc_trk_eco2,core_area_um2,8.79493e+06
madoc_trk_eco2,die_area_um2,8.97354e+06
madoc_trk_eco2,excepted_endpoints,72
madoc_trk_eco2,exceptions,14
madoc_trk_eco2,hold_slack_ns,0.067433
madoc_trk_eco2,max_delays_ns,12.518
madoc_trk_eco2,period_ns,7.518
madoc_trk_eco2,power_mw,188.958
madoc_trk_eco2,setup_slack_ns,0.958202
madoc_trk_eco2,synth_cells,28277
madoc_trk_eco2,timed_endpoints,29808
madoc_trk_eco2,wire_length_um,3.18037e+06
madoc_trk_eco3,bench_channels_tracking,24
madoc_trk_eco3,bench_cycles,231726
madoc_trk_eco3,bench_engine_msps,44.338
madoc_trk_eco3,bench_records,136
madoc_trk_eco3,bench_tracking_from_ns,1.49508e+06
madoc_trk_eco3,bench_tracking_to_ns,1.70765e+06
madoc_trk_eco3,cell_area_um2,713589
madoc_trk_eco3,core_area_um2,8.79493e+06
madoc_trk_eco3,die_area_um2,8.97354e+06
madoc_trk_eco3,excepted_endpoints,72
madoc_trk_eco3,exceptions,14
madoc_trk_eco3,hold_slack_ns,0.067459
madoc_trk_eco3,max_delays_ns,12.518
madoc_trk_eco3,period_ns,7.518
madoc_trk_eco3,power_mw,188.961
madoc_trk_eco3,setup_slack_ns,0.942938
madoc_trk_eco3,synth_cells,28049
madoc_trk_eco3,timed_endpoints,29808
madoc_trk_eco3,wire_length_um,3.18414e+06
madoc_trk_lp,bench_channels_tracking,24
madoc_trk_lp,bench_cycles,231726
madoc_trk_lp,bench_engine_msps,44.338
madoc_trk_lp,bench_records,136
madoc_trk_lp,bench_tracking_from_ns,1.49559e+06
madoc_trk_lp,bench_tracking_to_ns,1.70766e+06
madoc_trk_lp,cell_area_um2,655944
madoc_trk_lp,core_area_um2,8.79493e+06
madoc_trk_lp,die_area_um2,8.97354e+06
madoc_trk_lp,excepted_endpoints,72
madoc_trk_lp,exceptions,14
madoc_trk_lp,hold_slack_ns,0.076443
madoc_trk_lp,max_delays_ns,12.518
madoc_trk_lp,period_ns,7.518
madoc_trk_lp,power_mw,160.994
madoc_trk_lp,setup_slack_ns,0.412573
madoc_trk_lp,synth_cells,22138
madoc_trk_lp,timed_endpoints,30212
madoc_trk_lp,wire_length_um,3.06449e+06
trk_group,bench_channels_tracking,24
trk_group,bench_cycles,231726
trk_group,bench_engine_msps,44.338
trk_group,bench_records,136
trk_group,bench_tracking_from_ns,1.49508e+06
trk_group,bench_tracking_to_ns,1.70765e+06
trk_group,cell_area_um2,520871
trk_group,core_area_um2,1.39333e+06
trk_group,die_area_um2,1.44463e+06
trk_group,excepted_endpoints,8
trk_group,exceptions,8
trk_group,hold_slack_ns,0.095239
trk_group,max_delays_ns,5
trk_group,period_ns,7.518
trk_group,power_mw,38.3508
trk_group,setup_slack_ns,0.985038
trk_group,synth_cells,15913
trk_group,timed_endpoints,24615
trk_group,wire_length_um,1.40332e+06
trk_group_eco2,bench_channels_tracking,24
trk_group_eco2,bench_cycles,231726
trk_group_eco2,bench_engine_msps,44.338
trk_group_eco2,bench_records,136
trk_group_eco2,bench_tracking_from_ns,1.49508e+06
trk_group_eco2,bench_tracking_to_ns,1.70765e+06
trk_group_eco2,cell_area_um2,532316
trk_group_eco2,core_area_um2,1.39333e+06
trk_group_eco2,die_area_um2,1.44463e+06
trk_group_eco2,excepted_endpoints,8
trk_group_eco2,exceptions,8
trk_group_eco2,hold_slack_ns,0.095211
trk_group_eco2,max_delays_ns,5
trk_group_eco2,period_ns,7.518
trk_group_eco2,power_mw,38.3541
trk_group_eco2,setup_slack_ns,0.980423
trk_group_eco2,synth_cells,15913
trk_group_eco2,timed_endpoints,24615
trk_group_eco2,wire_length_um,1.41116e+06
trk_group_lp,bench_channels_tracking,24
trk_group_lp,bench_cycles,231726
trk_group_lp,bench_engine_msps,44.338
trk_group_lp,bench_records,136
trk_group_lp,bench_tracking_from_ns,1.49559e+06
trk_group_lp,bench_tracking_to_ns,1.70766e+06
trk_group_lp,cell_area_um2,521130
trk_group_lp,core_area_um2,1.39333e+06
trk_group_lp,die_area_um2,1.44463e+06
trk_group_lp,excepted_endpoints,8
trk_group_lp,exceptions,8
trk_group_lp,hold_slack_ns,0.088525
trk_group_lp,max_delays_ns,5
trk_group_lp,period_ns,7.518
trk_group_lp,power_mw,35.6259
trk_group_lp,setup_slack_ns,1.17358
trk_group_lp,synth_cells,15668
trk_group_lp,timed_endpoints,24717
trk_group_lp,wire_length_um,1.37167e+06
