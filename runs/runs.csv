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
07_tree_builder_05b,placement of 05b + tree builder from the pin,cts,0.221,0.000,0.050,-,-,1752295,insertion 2.190 skew 0.152; hold 0.124 slow and 0.050 fast; SRAM clock pins on the ungated register tree
07_trunk_300um,placement of 05b + trunk buffered every 300 um with the gates where placed,cts,0.000,0.000,0.052,-,-,1806883,insertion 4.120 skew 2.164; fails the clock tree check; gated trees not balanced against the taps
07_trunk_gates_moved,placement of 05b + gates at the median of their registers fed from the trunk,cts,0.138,0.000,0.050,-,-,1760202,insertion 2.954 skew 0.976; fails the clock tree check
07_trunk_balanced,placement of 05b + buffer at the pin and 650 um legs and trees balanced by the stage,cts,0.242,0.000,0.050,-,-,1764773,insertion 2.677 skew 0.139; passes
07_tree_builder,21f5748 + clock tree stage with CLOCK_TRUNK=0,cts,0.209,0.000,0.051,-,-,1756305,insertion 2.082 skew 0.105; 162 hold buffers
07_trunk,21f5748 + clock tree stage,cts,0.366,0.000,0.051,-,-,1765268,insertion 2.356 skew 0.143; hold 0.115 slow and 0.051 fast; 159 balance and 221 hold buffers; clock fanout at most 8; trunk at double width and spacing
08_global_route,21f5748 + clock tree and global route stages,grt,-2.380,-147.104,-0.066,5476,-,-,Metal2 4375 Metal3 407 Metal4 647 Metal5 47; timing on the overflowing routes; detailed routing not run
08_gap_cut,placement of 05b + Metal2 0.2 and Metal4 0 cut on top in the gap,grt,-,-,-,6333,-,-,region adjustments only add to the layer's cut
08_gap_relief,placement of 05b + Metal2 0.2 and Metal4 0 with 0.65 and 0.15 again outside the gap,grt,-,-,-,2194,-,-,gap 616 at rows 2 and 3 and 410 at row 4
08_metal2_035,placement of 05b + Metal2 cut 0.35,grt,-,-,-,3137,-,-,gap 1355 at rows 2 and 3 and 1041 at row 4
08_vertical_full,placement of 05b + Metal2 cut 0.2 and Metal4 0,grt,-,-,-,1178,-,-,gap 430 at rows 2 and 3 and 322 at row 4
08_gap_blockage,placement of 05b re-placed with a hard blockage in the gap beside the SRAM rows,grt,-,-,-,5437,-,-,gap 2126 at rows 2 and 3 and 1824 at row 4
08_gap_blockage_vertical_full,08_gap_blockage + Metal2 cut 0.2 and Metal4 0,grt,-,-,-,1039,-,-,gap 286 at rows 2 and 3 and 396 at row 4
08_gap_120,placement of 05b re-placed with a 120 um column gap,grt,-,-,-,7519,-,-,row 4 clears; rows 2 and 3 at the gap 4435
08_gap_120_blockage,08_gap_120 + blockage in the gap,grt,-,-,-,6917,-,-,gap 3804 at rows 2 and 3 and 58 at row 4
08_gap_120_blockage_vertical_full,08_gap_120_blockage + Metal2 cut 0.2 and Metal4 0,grt,-,-,-,1937,-,-,gap 1675 at rows 2 and 3; the gap fills whatever its width
08_lane_fence,placement of 05b with each lane's named registers fenced in its channel,place,-,-,-,-,-,-,DPL-0036 in detailed placement; -4.2 ns at global placement
08_density_035,21f5748 + placement density 0.35,grt,-,-,-,6195,-,-,gap 2893 at rows 2 and 3 and 1656 at row 4; more horizontal overflow in the channels
08_strip_soft_blockage,21f5748 + soft blockages over both strips beside the inner rows,grt,-,-,-,6231,-,-,gap 2806 at rows 2 and 3 and 1706 at row 4
08_no_bist_traffic,21f5748 with the banks' BIST inputs tied off and no bank read by bist_port (measurement only),grt,-,-,-,3519,-,-,not functional; row 4 routes; about 3200 left in the gap at rows 2 and 3 where the difference bus is the largest user
08_global_route_tree_builder,21f5748 + clock tree stage with CLOCK_TRUNK=0 + global route,grt,-2.315,-84.393,-0.276,5477,-,-,same overflow as with the trunk
09_columns_at_edges,36aa451 (placement and global route steps before commit),grt,-,-,-,3729,-,-,SRAM columns at the core edges; 2000 tracks vertical in the die margin beside the columns
09_outer_passages_30,36aa451 (step before commit),grt,-,-,-,3549,-,-,30 um routing passages outside the columns; passages over capacity
09_outer_passages_60,36aa451 (step before commit),grt,-,-,-,531,-,-,60 um passages; channel ends at the west column's inner side
09_trunk,36aa451 (step before commit),grt,-,-,-,360,-,-,trunk of the new floorplan
09_layer_cuts,36aa451 (step before commit),grt,-,-,-,150,-,-,Metal2 0.5 and Metal3 0.4
09_inner_passages,36aa451 (step before commit),grt,-,-,-,134,-,-,30 um passages inside the columns; overflow beside TopMetal1 straps
09_side_columns,36aa451,route,0.066,0.000,-0.010,10,0,1784386,first routed layout; typical RC extraction; DRC 0 and antenna 0 after detailed routing; insertion 2.569 skew 0.264
10_first_signoff,6c945dc,signoff,-0.002,-0.002,0.022,10,0,1784386,SIGNOFF FAIL: equiv rtl structure crossings slack electrical record; DRC LVS IR gatesim coverage mutants pass
10_southern_node,4768165,route,0.152,0.000,0.036,19,0,-,southern band node fed at the trunk corner; skew 0.552 insertion 2.649; dropped
11_signoff,28e20b9 (configuration 457bb27),signoff,0.068,0.000,0.084,19,0,1800743,SIGNOFF PASS (again from a fresh clone of a8268e6 with identical DEF and GDS); insertion 2.651 skew 0.339 (own check); 45 of 45 stages in band; 1276 shift hold cells
12_gate_beside_column,0e0fb4f + lane clock gates that fall on a bank moved past the inner passage,grt,-,-,-,23,-,-,lane 2 gated tree latest 2.723 ns estimated against 2.658; overflow over the limit; dropped
13_corner_rc,layout of run 11 (28e20b9) with the own checks of efc5316,signoff,0.045,0.000,0.087,19,0,-,own checks at the slow corner on max RC and the fast on min RC; insertion 2.837 skew 0.431 (over the limit); lm1_ of lane 5 1.501 ns above the tightest; sign-off's setup 0.068
14_shift_hold,eco.odb of run 11 with the new shift hold step,route,0.068,0.000,0.067,19,0,1791653,hold padded only where it misses: 26 cells and 47 resized instead of 1276 and 92; sign-off --only slack 36 of 36
15a_lane_regions,5d8cefc + lane regions with band-high strips,grt,-,-,-,77,-,-,placed setup +0.366 (was -0.209); overflow at the bank corners and lane 3's channel end
15b_strip_at_channel,15a + strips level with the channels and BIST pins under the centre strip,grt,-,-,-,75,-,-,overflow at bank corners and channel ends
15c_passages_50_40,15b + passages 50 and 40 um,grt,-,-,-,316,-,-,strap pairs 0.64 um from the inner passages; dropped
15d_strap_pitch,15b + TopMetal1 pairs 151.2 um apart,grt,-,-,-,39,-,-,bank corners
15e_passages_45,15d + passages of 45 um on both sides,grt,-,-,-,33,-,-,channel ends of lanes 5 and 6
15f_upper_cuts,15e + cuts 0.1 on Metal4 and 0.05 on Metal5,grt,-,-,-,13,-,-,pin rows below banks 2 and 3
15g_channels_only,15f + regions of the channel alone at 0.55,grt,-,-,-,197,-,-,dropped
15h_routability,15f + routability-driven placement and cuts 0.3 on Metal2 and Metal3,grt,-,-,-,6,-,-,single gcells at bank corners
15i_grid_alignment,15h + bank edges aligned to the routing grid and cuts 0.25,grt,-,-,-,1,-,-,single gcells at the corners of banks 2 and 6
15j_port_buffers,15i + port buffers at their pins and TopMetal1 pairs 302.4 um apart,grt,-,-,-,0,-,-,1 to 5 tracks after the repair's reroute
15_lane_regions,01a23d6,route,0.242,0.000,0.059,0,0,-,own checks (max RC slow / min RC fast); repair on global routes only where it misses; 0 tracks before and after it; insertion 2.193 skew 0.263; 45 of 45 stages; no shift hold cell
15k_signoff_record,01a23d6,signoff,0.151,0.000,0.056,0,0,1779673,SIGNOFF PASS with --record in a clean clone; own setup +0.242 read 91 ps above sign-off (router's extractor); power 75.6 mW IR 0.41%
16_signoff,a6e54a1,signoff,0.322,0.000,0.056,0,0,1779733,SIGNOFF PASS 29 checks with --record in a clean clone; own checks on OpenROAD's extraction +0.321 / +0.056; insertion 2.180 skew 0.273 (own max RC) latency 1.967 skew 0.259 (sign-off); IR 0.41%; power 75.6 mW
17_release,fe929e8 (layout of a6e54a1),signoff,0.322,0.000,0.056,0,0,1779733,SIGNOFF PASS with --release from a clean clone: 30 checks with the record held; make views and check-pin-table pass; identical DEF and GDS to run 16; .ci/run passed
18_clamp_flag_bench,2b1a664,bench,-,-,-,-,-,-,bench with bit 29 compared fails on release 1.0's RTL (err_after_clamp and extremes) and passes on the new RTL; 7 of 7 flag mutants caught
19_functional_eco,52b54a0 (working tree),signoff,0.322,0.000,0.056,-,0,1796247,ECO on release 1.0's database; first full sign-off failed on fanout 9 at u_score.sum[31] and on tie cells named like their nets (parasitics and netlist readers); both fixed
20_signoff,94b98cc,signoff,0.322,0.000,0.056,0,0,1796247,SIGNOFF PASS 30 checks with --record in a clean clone; frozen: 1276 cells added 1 removed 0 resized 0 moved 982 nets rerouted; own +0.322 / +0.056; insertion 2.181 skew 0.273; IR 0.42%; power 75.6 mW
21_release,082f89e (layout of run 20),signoff,0.322,0.000,0.056,0,0,1796247,SIGNOFF PASS with --release from a clean clone: 31 checks with the record held; make views check-pin-table check-spare-table check-eco-patch pass; identical DEF and GDS to run 20; .ci/run passed
22_release_build,working tree of 12381a0,layout,-,-,-,-,-,-,releases built from the frozen tree and patch sets without git; release 1.0 and 1.1 DEF and GDS equal their recorded hashes in an export; .ci/run passed in 16.5 min
23_cause_bench,working copy of release 1.2,bench,-,-,-,-,-,-,bench with bit 30 compared fails on release 1.1's RTL (errors and both reset runs) and passes on the new RTL; 6 of 6 cause mutants caught
24_metal_eco,e783145 (working tree),signoff,0.322,0.000,0.056,0,0,1796247,metal-only ECO on 11 spares; first patch reused release 1.1 net names (loop and -2.816 ns); loading _000952_ cost 0.66 ns (+0.107 ns) until nets within 1.0 ns were avoided; frozen layers key corrected
25_signoff,dffb275 (export without .git),signoff,0.322,0.000,0.056,0,0,1796247,SIGNOFF PASS 30 checks with --record; all three releases equal their hashes; frozen 0 added 0 removed 0 resized 0 moved 37 nets rerouted; own +0.322 / +0.056; insertion 2.182 skew 0.273; IR 0.42%; power 75.6 mW
26_release,cb2f5c5 (layout of run 25),signoff,0.322,0.000,0.056,0,0,1796247,SIGNOFF PASS with --release from a clean clone: 31 checks with the record held; all three releases equal their hashes; make views check-pin-table check-spare-table check-eco-patch check-spare-map pass; .ci/run passed in 22.6 min
27_record_1_1,dffb275 (export without .git),signoff,0.322,0.000,0.056,0,0,1796247,make signoff RELEASE=1.1 with --record: SIGNOFF PASS 30 checks; record rows of edelweiss_mfd_1_1 written
28_record_1_0,dffb275 (export without .git),signoff,0.322,0.000,0.056,0,0,1779703,make signoff RELEASE=1.0 with --record: SIGNOFF PASS 29 checks (frozen not applicable); record rows of edelweiss_mfd_1_0 written
29_grade_first_placement,e8e78f0 + grade copy (working tree),place,0.114,0.000,0.099,1,-,-,release 1.2's RTL and floorplan at 6.666 ns; worst classes at placement la_ 0.114 lr_ 0.116 lm2_ 0.116 fm1_ 0.122; -0.039 setup and 1 gcell edge over at global route
30_grade_read_capture,working tree before 159d3ad,place,0.209,0.000,0.097,1,-,-,capture flops clock-gated and loaded straight from DOUT at their pins; lr_ 0.116 -> 0.576 at placement; two trunk nodes a band for 25 clock gates; 1 to 3 gcell edges over at the bank corners
31_grade_congestion,159d3ad,signoff,0.172,0.000,0.079,0,0,1801167,placement density 0.40 (keep-out at the corners left 1 edge over); routed own +0.171/+0.079; make signoff RELEASE=2.0 failed frozen on pins only
32_grade_signoff,7bc2d90 (export without .git),signoff,0.280,0.000,0.074,0,0,1799244,SIGNOFF PASS 30 checks with --record for edelweiss_mfd_150; pins from release 1.2's DEF; frozen ports/pins/pin_order/outline held; own +0.280/+0.074; insertion 2.211 skew 0.249; IR 0.414%; power 78.0 mW at 150 MHz
33_grade_release,ba93834 (layout of run 32),signoff,0.280,0.000,0.074,0,0,1799244,SIGNOFF PASS with --release for edelweiss_mfd_150 from a clean clone: 31 checks with the record held; all four releases equal their hashes; views check-pin-table power-grid grid-faults pass; release 1.2 signed off again in the same clone (SIGNOFF PASS 31 checks); .ci/run passed on 7e12c98 in 1571 s (loaded) and on 09e53b8 in 1381 s
34_power_measurement,cfd389e (reads run 33),power,-,-,-,-,-,-,release 2.0 power by group/unit/register group from run 33 sign-off: clock 21.8 registers 38.3 comb 14.3 SRAMs 3.6 mW; centroids 13.2 mW of 1536 idle flops; about 3300 idle flops hold 28 mW
35_lp_first_layout,f178da1 (RTL) and 178b2d1 (flow),route,0.291,0.000,0.060,0,-,-,release 2.1 first layout: 215 register gates; whole gates with trees below gave insertion 2.567 and skew 1.280 after the tree; split into 561 leaf copies of at most 8 registers: routed own +0.291/+0.060 insertion 2.269 skew 0.344; power 57.9 mW (sign-off power check alone)
36_lp_signoff_fixes,ba93485 (leaf buffers) and 990b1d0 (RTL),signoff,0.305,0.000,0.059,0,0,995378,first sign-off failed clock slew 355 ps (1238 pins over 150); a buf_4 below each gate copy and Metal2 cut 0.15; second sign-off 29 checks passed power 56.4 mW insertion 2.122 skew 0.246; rtl failed on the band buffers read as a memory (fixed) and record not yet written
37_lp_signoff,edbac36 (export without .git),signoff,0.305,0.000,0.059,0,0,995378,SIGNOFF PASS 30 checks with --record for edelweiss_mfd_150_lp; every own check passed (gate-faults 480/480); insertion 2.122 skew 0.246; IR 0.314%; power 56.4 mW (78.0 in release 2.0); 44187 logic cells; mutants 27/30 17/20; rtl 72 of 23676 points on random cycles
38_lp_release,a43dd8a (clean clone),signoff,0.305,0.000,0.059,0,0,995378,SIGNOFF PASS with --release for edelweiss_mfd_150_lp: 31 checks record 17/17 held; all five releases equal their hashes; every own check passed; release 2.0 and release 1.2 signed off in the same clone (SIGNOFF PASS 31 checks records held); views check-pin-table grid-faults check-spare-table passed there; CI passed on 8f835d7 in 3211 s loaded and 1775 s idle
39_area_measurement,0720eb6 (reads release 2.1's rebuilt layout),area,-,-,-,-,-,995378,release 2.1 standard-cell area by class: flops 447507 clock gates 18075 clock tree 32966 hold 23894 repair 119188 (rebuffers 77230 kept from the timing-driven placement) spares 12625 ties 6750 logic 332150; 55.43% in the planned core of 4706 x 373
40_compact_trials,scratch copies of release 2.1 with the settings of 387abcf,route,0.100,0.000,0.111,0,-,962969,ten trials in the planned core: no placement repair kept; shared ties; scan enable tree; hold once behind the tree with the SRAM clock 0.25 ns early; synthesis at high effort; ECO margin 0.1 with downsizing; best 962969 um2 routed (54.42%); BIST port region and passage region cuts dropped
41_compact_first_signoff,fd258f1 (export without .git),signoff,0.145,0.000,0.055,0,0,961490,first layout with pins mapped from release 2.1's order: 961490 um2 (54.37%) after the buffer list came out again and balancing with buf_4 and no setup repair on the global routes and downsizing in three passes with a second ECO round; every own check passed; SIGNOFF FAIL on electrical only (fanout55046/X 302 fF against 300 fF); power 55.6 mW IR 0.362%; CI on 7f28a39 failed the floorplan check (east outer passage 41.17 um and channels of 168.11 um)
42_compact_signoff,862f5c0 (export without .git),signoff,0.212,0.000,0.055,0,0,962218,first attempt on b24ce30 failed electrical on rebuffer58469/Y (319 fF against 300) that the ECO's first round routed; a further ECO round while a slew or load limit is broken; SIGNOFF PASS 30 checks with --record for edelweiss_mfd_150_compact; every own check passed; die 3246401 um2 utilization 54.39%; power 55.6 mW; IR 0.362%; insertion 2.491 skew 0.454; CI passed on 862f5c0 in 1183 s loaded
43_compact_release,09f67b1 (clean clone),signoff,0.212,0.000,0.055,0,0,962218,SIGNOFF PASS with --release for edelweiss_mfd_150_compact: 31 checks record 17/17 held; all six releases equal their hashes; every own check passed; release 2.1 and release 1.2 signed off in the same clone (SIGNOFF PASS 31 checks records held); views check-pin-table check-spare-table utilization-faults pin-order-faults passed there; CI passed on b01c1f7 in 1042 s idle
44_sp_rtl,bc85569 (release 4.0's RTL on the locked bench with its BIST patch),bench,-,-,-,-,-,-,release 4.0 RTL: covariance pass in 36-cycle frames; nine bench runs bit-exact; tile 546565 cycles latency 17; coverage 98.6/97.9; mutants 28/30 and 15/20 (two new control survivors that change no output)
45_sp_floorplans,068b8d6 and b9f905b,route,0.061,0.000,0.032,0,0,927969,columns and rows floorplans in the planned core 4176 x 332: both no global-route overflow; rows 1.6% longer wires and worse placed slack in 7 of 9 classes; columns taken; 927240 um2 routed (52.60%) gave the outline 4125 x 327 (die 2501359 um2); laid out there 54.09% setup +0.061 hold +0.032 insertion 2.464 skew 0.329
46_sp_signoff,6d5449a (working tree with no uncommitted input),signoff,0.178,0.000,0.054,0,0,927969,SIGNOFF PASS with --record for edelweiss_mfd_150_sp: 29 checks; every own check passed; die 2501359 um2 utilization 54.09%; power 57.4 mW; IR 0.390%; insertion 2.464 skew 0.329; mutants 28/30 15/20; CI beside it failed the floorplan estimate (55.3%), fixed by release 4.0's measured growth
47_sp_release,f7b484f (clean clone),signoff,0.178,0.000,0.054,0,0,927969,SIGNOFF PASS with --release for edelweiss_mfd_150_sp: 30 checks record 17/17 held; release 4.0 equal to its hashes; every own check passed; release 3.0 and release 1.2 signed off in the same clone (SIGNOFF PASS 31 checks records held; releases 1.0 to 3.0 equal to their hashes); views check-pin-table check-spare-table utilization-faults pin-order-faults passed there
48_stage_sums,ec78f25 (clean clone; scratch clones of dee2a08 and ec78f25),layout,-,-,-,-,-,-,stage sums follow every sourced file: a one-line change in flow/grade_150_lp.tcl reran release 4.0's floorplan stage after ec78f25 and not before; releases 1.0 to 4.0 rebuilt from an empty build folder equal to their hashes in 428 s
49_source_gaps,c9077e6,bench,-,-,-,-,-,-,source gap bench on releases 3.0 and 4.0: 124 workload runs bit-exact latency 17; random 10% 577205 and 583004 cycles; highest random rate within 600000: 3.0 14.4% (seed 2 14.6%) 4.0 13.7% (both seeds); 4.0 misses at 13.8% (45 frames lost); gap-short and gap-faults passed
50_sp_survivor_proofs,abd3738,formal,-,-,-,-,-,-,release 4.0 control survivors 95 (lane 7 pending class) and 107 (lane 6 configuration beat) proved invisible by guarantee and mutant proofs; proofs and proof-faults passed in 467 s; config_beat fault ends UNKNOWN (bench run on it fails); class_hold and beat_slot not seen to fail
51_maintenance_ci,71f15d9 (clean clone),ci,-,-,-,-,-,-,CI 12 of 12 in 1437 s idle; formal 376 s with the five new proofs; releases 1.0 to 4.0 equal to their hashes after the maintenance commits with no stage rerun; signoff lock passed
52_scan_enable_timing,c9e9525 (layouts) + 39aa779 (constraints),signoff slack,-,-,0.061,-,-,-,scan_en timed in shift on the seven released layouts by sign-off's slack check (scratch configurations): all met; scan_en worst setup 10.512 ns (2.1 slow) and hold 0.061 ns (2.1 fast); check-constraints fails on c9e9525's constraints and passes on 39aa779's; rebuild with the new constraints: release 2.1 gains one hold buffer on scan_en (new hashes)
53_gap_seeds,c9e9525 + working tree,bench,-,-,-,-,-,-,source gap rate search over 16 seeds: 432 workload runs bit-exact latency 17 in 5279 s (3 side by side); every seed within 600000 up to 13.6% in 4.0 (598589 to 599671) and 14.4% in 3.0; seeds own highest 13.6 to 13.8% (4.0) and 14.4 to 14.6% (3.0); 4.0 seed 10 over at 13.7% (600039)
54_scan_enable_signoff,440072e (4.0 at e062855; 3.0 at cd9a561),signoff,-,-,-,-,0,-,make signoff --record of releases 1.0 to 4.0 with scan_en timed in shift: all SIGNOFF PASS; release 2.1 first failed electrical (rebuffer1923 341.2 fF > 300 fF in shift) and was repaired by the shift hold stage (new hashes 440072e); scan_en worst setup 10.377 ns (2.1 slow) and hold 0.097 ns (1.1/1.2 fast); CI 12 of 12 in 2398 s beside two sign-offs; release 4.0 --release from a clean clone of bcdf74f SIGNOFF PASS record 17 of 17
