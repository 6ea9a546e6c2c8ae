name,figure,value
edelweiss_mfd,bench_latency_cycles,17
edelweiss_mfd,bench_tile_cycles,534212
edelweiss_mfd,cell_area_um2,1.02611e+06
edelweiss_mfd,core_area_um2,3.35684e+06
edelweiss_mfd,die_area_um2,3.41997e+06
edelweiss_mfd,excepted_endpoints,4
edelweiss_mfd,exceptions,7
edelweiss_mfd,hold_slack_ns,0.055711
edelweiss_mfd,max_delays_ns,3.94
edelweiss_mfd,period_ns,7.14
edelweiss_mfd,power_mw,75.603
edelweiss_mfd,setup_slack_ns,0.321917
edelweiss_mfd,synth_cells,54855
edelweiss_mfd,timed_endpoints,33126
edelweiss_mfd,wire_length_um,6.45808e+06
