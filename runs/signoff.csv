name,figure,value
dm_tile,bench_latency_cycles,46
dm_tile,cell_area_um2,3446.68
dm_tile,core_area_um2,6031.92
dm_tile,die_area_um2,6392.11
dm_tile,excepted_endpoints,0
dm_tile,exceptions,2
dm_tile,hold_slack_ns,0.007457
dm_tile,period_ns,1
dm_tile,power_mw,13.1783
dm_tile,setup_slack_ns,0.04619
dm_tile,synth_cells,20086
dm_tile,timed_endpoints,16748
dm_tile,wire_length_um,74941.7
dm_tile_1200,bench_latency_cycles,46
dm_tile_1200,cell_area_um2,3581.82
dm_tile_1200,core_area_um2,6031.92
dm_tile_1200,die_area_um2,6392.11
dm_tile_1200,excepted_endpoints,0
dm_tile_1200,exceptions,2
dm_tile_1200,hold_slack_ns,0.007756
dm_tile_1200,period_ns,0.833
dm_tile_1200,power_mw,16.0746
dm_tile_1200,setup_slack_ns,0.038381
dm_tile_1200,synth_cells,20882
dm_tile_1200,timed_endpoints,16748
dm_tile_1200,wire_length_um,77476
dm_tile_lp,bench_latency_cycles,46
dm_tile_lp,cell_area_um2,3472.39
dm_tile_lp,core_area_um2,6031.92
dm_tile_lp,die_area_um2,6392.11
dm_tile_lp,excepted_endpoints,0
dm_tile_lp,exceptions,2
dm_tile_lp,hold_slack_ns,0.008446
dm_tile_lp,period_ns,1
dm_tile_lp,power_mw,11.705
dm_tile_lp,setup_slack_ns,0.045424
dm_tile_lp,synth_cells,20597
dm_tile_lp,timed_endpoints,16748
dm_tile_lp,wire_length_um,74373.2
dm_tile_spare,bench_latency_cycles,46
dm_tile_spare,cell_area_um2,3497.25
dm_tile_spare,core_area_um2,6031.92
dm_tile_spare,die_area_um2,6392.11
dm_tile_spare,excepted_endpoints,0
dm_tile_spare,exceptions,2
dm_tile_spare,hold_slack_ns,0.007744
dm_tile_spare,period_ns,1
dm_tile_spare,power_mw,11.6922
dm_tile_spare,setup_slack_ns,0.044296
dm_tile_spare,synth_cells,20597
dm_tile_spare,timed_endpoints,16748
dm_tile_spare,wire_length_um,74341
gokarna_dm,bench_latency_cycles,49
gokarna_dm,bench_load_from_ns,209
gokarna_dm,bench_load_to_ns,3211
gokarna_dm,bench_throughput_pct,100
gokarna_dm,cell_area_um2,475.075
gokarna_dm,core_area_um2,62212
gokarna_dm,die_area_um2,62748.4
gokarna_dm,excepted_endpoints,561
gokarna_dm,exceptions,23
gokarna_dm,hold_slack_ns,0.011962
gokarna_dm,latency_spread_cycles,0
gokarna_dm,max_delays_ns,11
gokarna_dm,period_ns,1
gokarna_dm,power_mw,118.929
gokarna_dm,setup_slack_ns,0.099731
gokarna_dm,synth_cells,1842
gokarna_dm,timed_endpoints,4454
gokarna_dm,wire_length_um,102881
gokarna_dm-eco,bench_latency_cycles,49
gokarna_dm-eco,bench_load_from_ns,221
gokarna_dm-eco,bench_load_to_ns,3223
gokarna_dm-eco,bench_throughput_pct,100
gokarna_dm-eco,cell_area_um2,475.979
gokarna_dm-eco,core_area_um2,62212
gokarna_dm-eco,die_area_um2,62748.4
gokarna_dm-eco,excepted_endpoints,562
gokarna_dm-eco,exceptions,23
gokarna_dm-eco,hold_slack_ns,0.011957
gokarna_dm-eco,latency_spread_cycles,0
gokarna_dm-eco,max_delays_ns,11
gokarna_dm-eco,period_ns,1
gokarna_dm-eco,power_mw,118.925
gokarna_dm-eco,setup_slack_ns,0.099731
gokarna_dm-eco,synth_cells,1851
gokarna_dm-eco,timed_endpoints,4458
gokarna_dm-eco,wire_length_um,102921
gokarna_dm6,bench_latency_cycles,49
gokarna_dm6,bench_load_from_ns,221
gokarna_dm6,bench_load_to_ns,3223
gokarna_dm6,bench_throughput_pct,100
gokarna_dm6,cell_area_um2,450.755
gokarna_dm6,core_area_um2,46949.9
gokarna_dm6,die_area_um2,47354.7
gokarna_dm6,excepted_endpoints,556
gokarna_dm6,exceptions,23
gokarna_dm6,hold_slack_ns,0.005286
gokarna_dm6,latency_spread_cycles,0
gokarna_dm6,max_delays_ns,11
gokarna_dm6,period_ns,1
gokarna_dm6,power_mw,75.0381
gokarna_dm6,setup_slack_ns,0.151674
gokarna_dm6,synth_cells,1760
gokarna_dm6,timed_endpoints,4114
gokarna_dm6,wire_length_um,73620
gokarna_dm_1200,bench_latency_cycles,49
gokarna_dm_1200,bench_load_from_ns,210
gokarna_dm_1200,bench_load_to_ns,2714
gokarna_dm_1200,bench_throughput_pct,100
gokarna_dm_1200,cell_area_um2,492.454
gokarna_dm_1200,core_area_um2,62212
gokarna_dm_1200,die_area_um2,62748.4
gokarna_dm_1200,excepted_endpoints,570
gokarna_dm_1200,exceptions,23
gokarna_dm_1200,hold_slack_ns,0.013612
gokarna_dm_1200,latency_spread_cycles,0
gokarna_dm_1200,max_delays_ns,10.833
gokarna_dm_1200,period_ns,0.833
gokarna_dm_1200,power_mw,143.53
gokarna_dm_1200,setup_slack_ns,0.079124
gokarna_dm_1200,synth_cells,1875
gokarna_dm_1200,timed_endpoints,4482
gokarna_dm_1200,wire_length_um,98623.1
gokarna_dm_lp,bench_latency_cycles,49
gokarna_dm_lp,bench_load_from_ns,221
gokarna_dm_lp,bench_load_to_ns,3223
gokarna_dm_lp,bench_throughput_pct,100
gokarna_dm_lp,cell_area_um2,549.024
gokarna_dm_lp,core_area_um2,62212
gokarna_dm_lp,die_area_um2,62748.4
gokarna_dm_lp,excepted_endpoints,562
gokarna_dm_lp,exceptions,23
gokarna_dm_lp,hold_slack_ns,0.01313
gokarna_dm_lp,latency_spread_cycles,0
gokarna_dm_lp,max_delays_ns,11
gokarna_dm_lp,period_ns,1
gokarna_dm_lp,power_mw,99.245
gokarna_dm_lp,setup_slack_ns,0.094913
gokarna_dm_lp,synth_cells,1856
gokarna_dm_lp,timed_endpoints,4466
gokarna_dm_lp,wire_length_um,100100
gokarna_dm_sp,bench_latency_cycles,49
gokarna_dm_sp,bench_load_from_ns,479
gokarna_dm_sp,bench_load_to_ns,3481
gokarna_dm_sp,bench_throughput_pct,100
gokarna_dm_sp,cell_area_um2,519.544
gokarna_dm_sp,core_area_um2,62212
gokarna_dm_sp,die_area_um2,62748.4
gokarna_dm_sp,excepted_endpoints,604
gokarna_dm_sp,exceptions,23
gokarna_dm_sp,hold_slack_ns,0.009153
gokarna_dm_sp,latency_spread_cycles,0
gokarna_dm_sp,max_delays_ns,11
gokarna_dm_sp,period_ns,1
gokarna_dm_sp,power_mw,98.8884
gokarna_dm_sp,setup_slack_ns,0.080493
gokarna_dm_sp,synth_cells,1998
gokarna_dm_sp,timed_endpoints,4346
gokarna_dm_sp,wire_length_um,95203.9
gokarna_dm_spare,bench_latency_cycles,49
gokarna_dm_spare,bench_load_from_ns,221
gokarna_dm_spare,bench_load_to_ns,3223
gokarna_dm_spare,bench_throughput_pct,100
gokarna_dm_spare,cell_area_um2,555.031
gokarna_dm_spare,core_area_um2,62212
gokarna_dm_spare,die_area_um2,62748.4
gokarna_dm_spare,excepted_endpoints,570
gokarna_dm_spare,exceptions,23
gokarna_dm_spare,hold_slack_ns,0.011173
gokarna_dm_spare,latency_spread_cycles,0
gokarna_dm_spare,max_delays_ns,11
gokarna_dm_spare,period_ns,1
gokarna_dm_spare,power_mw,99.0095
gokarna_dm_spare,setup_slack_ns,0.114422
gokarna_dm_spare,synth_cells,1870
gokarna_dm_spare,timed_endpoints,4490
gokarna_dm_spare,wire_length_um,102555
gokarna_dm_spare-eco,bench_latency_cycles,49
gokarna_dm_spare-eco,bench_load_from_ns,221
gokarna_dm_spare-eco,bench_load_to_ns,3223
gokarna_dm_spare-eco,bench_throughput_pct,100
gokarna_dm_spare-eco,cell_area_um2,583.958
gokarna_dm_spare-eco,core_area_um2,62212
gokarna_dm_spare-eco,die_area_um2,62748.4
gokarna_dm_spare-eco,excepted_endpoints,562
gokarna_dm_spare-eco,exceptions,23
gokarna_dm_spare-eco,hold_slack_ns,0.012214
gokarna_dm_spare-eco,latency_spread_cycles,0
gokarna_dm_spare-eco,max_delays_ns,11
gokarna_dm_spare-eco,period_ns,1
gokarna_dm_spare-eco,power_mw,99.1633
gokarna_dm_spare-eco,setup_slack_ns,0.071985
gokarna_dm_spare-eco,synth_cells,1863
gokarna_dm_spare-eco,timed_endpoints,4466
gokarna_dm_spare-eco,wire_length_um,100891
