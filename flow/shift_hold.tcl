# Hold in scan shift on the routed design

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl

# The shift mode's constraints alone, in a session of their own, since the two modes' case analysis differs
set route_dir $::env(ROUTE_DIR)
read_db $route_dir/eco.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use
read_spef $route_dir/eco_final.spef
report_corner_slack
finish_step read

# Repair hold along the chains only where shift misses it, and route what changed
set misses [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000]]
puts "shift hold: $misses paths below the margin of $hold_margin ns"
if {$misses} {
  remove_fillers
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose -report_file_name $route_dir/shift_hold_check.rpt
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $route_dir/shift_hold_violations.rpt -verbose 1
  drt::check_drc -output_file $route_dir/shift_hold_drc.rpt
  extract_parasitics -ext_model_file $rc_rules
  report_corner_slack
}
finish_step repair

write_db $route_dir/final.odb
finish_step final
