name,figure,value
edelweiss_mfd,bench_latency_cycles,17
edelweiss_mfd,bench_tile_cycles,534212
edelweiss_mfd,cell_area_um2,1.02611e+06
edelweiss_mfd,core_area_um2,3.35684e+06
edelweiss_mfd,die_area_um2,3.41997e+06
edelweiss_mfd,excepted_endpoints,4
edelweiss_mfd,exceptions,6
edelweiss_mfd,hold_slack_ns,0.055711
edelweiss_mfd,max_delays_ns,3.94
edelweiss_mfd,period_ns,7.14
edelweiss_mfd,power_mw,75.603
edelweiss_mfd,setup_slack_ns,0.321917
edelweiss_mfd,synth_cells,54855
edelweiss_mfd,timed_endpoints,40037
edelweiss_mfd,wire_length_um,6.45808e+06
edelweiss_mfd_150,bench_latency_cycles,17
edelweiss_mfd_150,bench_tile_cycles,534212
edelweiss_mfd_150,cell_area_um2,1.02911e+06
edelweiss_mfd_150,core_area_um2,3.35684e+06
edelweiss_mfd_150,die_area_um2,3.41997e+06
edelweiss_mfd_150,excepted_endpoints,4
edelweiss_mfd_150,exceptions,6
edelweiss_mfd_150,hold_slack_ns,0.073948
edelweiss_mfd_150,max_delays_ns,3.466
edelweiss_mfd_150,period_ns,6.666
edelweiss_mfd_150,power_mw,78.0349
edelweiss_mfd_150,setup_slack_ns,0.279756
edelweiss_mfd_150,synth_cells,53847
edelweiss_mfd_150,timed_endpoints,40085
edelweiss_mfd_150,wire_length_um,6.25933e+06
edelweiss_mfd_150_compact,bench_latency_cycles,17
edelweiss_mfd_150_compact,bench_tile_cycles,534212
edelweiss_mfd_150_compact,cell_area_um2,962218
edelweiss_mfd_150_compact,core_area_um2,3.18489e+06
edelweiss_mfd_150_compact,die_area_um2,3.2464e+06
edelweiss_mfd_150_compact,excepted_endpoints,4
edelweiss_mfd_150_compact,exceptions,6
edelweiss_mfd_150_compact,hold_slack_ns,0.05524
edelweiss_mfd_150_compact,max_delays_ns,3.466
edelweiss_mfd_150_compact,period_ns,6.666
edelweiss_mfd_150_compact,power_mw,55.6
edelweiss_mfd_150_compact,setup_slack_ns,0.212274
edelweiss_mfd_150_compact,synth_cells,44906
edelweiss_mfd_150_compact,timed_endpoints,42450
edelweiss_mfd_150_compact,wire_length_um,5.99727e+06
edelweiss_mfd_150_lp,bench_latency_cycles,17
edelweiss_mfd_150_lp,bench_tile_cycles,534212
edelweiss_mfd_150_lp,cell_area_um2,995387
edelweiss_mfd_150_lp,core_area_um2,3.35684e+06
edelweiss_mfd_150_lp,die_area_um2,3.41997e+06
edelweiss_mfd_150_lp,excepted_endpoints,4
edelweiss_mfd_150_lp,exceptions,6
edelweiss_mfd_150_lp,hold_slack_ns,0.059017
edelweiss_mfd_150_lp,max_delays_ns,3.466
edelweiss_mfd_150_lp,period_ns,6.666
edelweiss_mfd_150_lp,power_mw,56.4279
edelweiss_mfd_150_lp,setup_slack_ns,0.305037
edelweiss_mfd_150_lp,synth_cells,45948
edelweiss_mfd_150_lp,timed_endpoints,42450
edelweiss_mfd_150_lp,wire_length_um,6.17164e+06
edelweiss_mfd_150_sp,bench_latency_cycles,17
edelweiss_mfd_150_sp,bench_tile_cycles,546565
edelweiss_mfd_150_sp,cell_area_um2,927969
edelweiss_mfd_150_sp,core_area_um2,2.4474e+06
edelweiss_mfd_150_sp,die_area_um2,2.50136e+06
edelweiss_mfd_150_sp,excepted_endpoints,4
edelweiss_mfd_150_sp,exceptions,6
edelweiss_mfd_150_sp,hold_slack_ns,0.053796
edelweiss_mfd_150_sp,max_delays_ns,3.466
edelweiss_mfd_150_sp,period_ns,6.666
edelweiss_mfd_150_sp,power_mw,57.4027
edelweiss_mfd_150_sp,setup_slack_ns,0.177677
edelweiss_mfd_150_sp,synth_cells,44966
edelweiss_mfd_150_sp,timed_endpoints,40042
edelweiss_mfd_150_sp,wire_length_um,4.4993e+06
edelweiss_mfd_1_0,bench_latency_cycles,17
edelweiss_mfd_1_0,bench_tile_cycles,534212
edelweiss_mfd_1_0,cell_area_um2,1.00957e+06
edelweiss_mfd_1_0,core_area_um2,3.35684e+06
edelweiss_mfd_1_0,die_area_um2,3.41997e+06
edelweiss_mfd_1_0,excepted_endpoints,4
edelweiss_mfd_1_0,exceptions,6
edelweiss_mfd_1_0,hold_slack_ns,0.055917
edelweiss_mfd_1_0,max_delays_ns,3.94
edelweiss_mfd_1_0,period_ns,7.14
edelweiss_mfd_1_0,power_mw,75.5812
edelweiss_mfd_1_0,setup_slack_ns,0.321761
edelweiss_mfd_1_0,synth_cells,54452
edelweiss_mfd_1_0,timed_endpoints,40031
edelweiss_mfd_1_0,wire_length_um,6.43741e+06
edelweiss_mfd_1_1,bench_latency_cycles,17
edelweiss_mfd_1_1,bench_tile_cycles,534212
edelweiss_mfd_1_1,cell_area_um2,1.02611e+06
edelweiss_mfd_1_1,core_area_um2,3.35684e+06
edelweiss_mfd_1_1,die_area_um2,3.41997e+06
edelweiss_mfd_1_1,excepted_endpoints,4
edelweiss_mfd_1_1,exceptions,6
edelweiss_mfd_1_1,hold_slack_ns,0.055787
edelweiss_mfd_1_1,max_delays_ns,3.94
edelweiss_mfd_1_1,period_ns,7.14
edelweiss_mfd_1_1,power_mw,75.5941
edelweiss_mfd_1_1,setup_slack_ns,0.321792
edelweiss_mfd_1_1,synth_cells,54490
edelweiss_mfd_1_1,timed_endpoints,40031
edelweiss_mfd_1_1,wire_length_um,6.45478e+06
