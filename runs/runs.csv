run,commit_or_state,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
00_first_synthesis,before ee18166,synthesis,-0.975,-182.801,-,-,-,1578117,first count of the full design; 55232 cells and 7319 flops against the planned 32400 and 4300
01_baseline,3b627c4,place,-0.953,-43.733,-0.657,6293,-,1764157,repair_design only; 18 of 45 stages outside the 1.5 ns band
02_lane_stages_no_setup_repair,3b627c4 + lane stages moved + divider load cycle,place,-1.086,-8.116,-,-,-,-,repair_design only; misses are weak drivers on long wires
02_lane_stages,3b627c4 + lane stages moved + divider load cycle,place,0.532,0.000,-0.652,5805,-,1754911,repair_timing -setup added at placement; 43 of 45 stages in band
03_lm1_three_levels,02 + three carry-save levels in lm1,place,0.589,0.000,-0.661,-,-,1737206,45 of 45 in band; -1.077 without setup repair
03_pixel_register,03_lm1_three_levels + pixel collect register in axis_in,place,0.277,0.000,-0.695,-,-,1733164,44 of 45 in band; +0.172 without setup repair
03_lm1_full_tree,03_pixel_register + whole carry-save tree in lm1,place,0.429,0.000,-0.661,-,-,1708671,45 of 45 in band; -0.837 without setup repair
03_copy_register,03_lm1_full_tree + registered centroid copy,place,0.540,0.000,-0.659,-,-,1708533,45 of 45 in band; -1.090 without setup repair
04_final,03_copy_register + class copies per lane,place,0.340,0.000,-0.655,5407,-,1713704,45 of 45 in band; placed netlist proved equal to the RTL
04_final_no_setup_repair,04_final,place,-0.381,-4.435,-0.655,-,-,1715263,repair_design only; weak drivers on long wires
05_bus_three_bands,04_final with the difference bus cut to three bands each way (measurement only),place,0.475,0.000,-,4795,-,-,not functional; overflow of a 78-bit crossing
05_bus_none,04_final with no difference bus between the channels (measurement only),place,0.422,0.000,-,5312,-,1692184,not functional; overflow without the crossing
05b_platform_abstracts,494a0f2,place,0.505,0.000,-,-,-,1710540,platform abstracts in the layout; early sign-off passes lock sdc constrained exceptions; 45 of 45 stages in band
06_hold,2cdb43f + both corners and hold repair at placement,place,0.405,0.000,0.098,5685,-,1732895,ideal clock; hold 0.122 slow and 0.098 fast (SRAM inputs the worst at both); 1526 hold cells; 45 of 45 stages in band; placed netlist proved equal to the RTL
