name,figure,value
tfs_lane,bench_cycles_per_plane,256
tfs_lane,bench_macs,20
tfs_lane,cell_area_um2,9554.55
tfs_lane,core_area_um2,43147.5
tfs_lane,die_area_um2,43624.5
tfs_lane,excepted_endpoints,0
tfs_lane,exceptions,7
tfs_lane,hold_slack_ns,0.00143
tfs_lane,period_ns,0.943
tfs_lane,power_mw,58.4813
tfs_lane,setup_slack_ns,0.001862
tfs_lane,synth_cells,51526
tfs_lane,timed_endpoints,72560
tfs_lane,wire_length_um,354258
tfs_top,bench_cycles_per_plane,256
tfs_top,bench_macs,20
tfs_top,cell_area_um2,5028.76
tfs_top,core_area_um2,516162
tfs_top,die_area_um2,520000
tfs_top,excepted_endpoints,3688
tfs_top,exceptions,22
tfs_top,hold_slack_ns,0.004846
tfs_top,max_delays_ns,33.943
tfs_top,period_ns,0.943
tfs_top,plane_cycles_over_rate,0
tfs_top,power_mw,477.686
tfs_top,setup_slack_ns,0.009122
tfs_top,synth_cells,22553
tfs_top,timed_endpoints,34459
tfs_top,wire_length_um,586036
