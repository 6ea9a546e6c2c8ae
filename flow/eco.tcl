# Timing ECO on the routed design

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl

set route_dir $::env(ROUTE_DIR)
read_db $route_dir/route.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $layout_dont_use
finish_step read

# Time on the extracted wires, each corner with its RC
if {![file exists $rc_rules]} {
  error "no extraction rules at $rc_rules"
}
proc extract_wires {path} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $path
  read_corner_parasitics $path
}
extract_wires $route_dir/eco_routed.spef
report_corner_slack
finish_step extract

# Make room for new cells, downsize, repair and place them, and route the changed nets again. A further round
# repairs what the routes of the round before left under the margin or over a slew or load limit, at most
# eco_rounds in all.
if {$downsize_slack > 0} {
  remove_fillers
  source $flow_dir/downsize.tcl
  finish_step downsize
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1 && [worst_slack -max] >= $eco_round_margin && [worst_slack -min] >= 0.0 &&
      [sta::max_capacitance_violation_count] == 0 && [sta::max_slew_violation_count] == 0} {
    break
  }
  remove_fillers
  if {$eco_cap_margin > 0} {
    repair_design -cap_margin $eco_cap_margin
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose -report_file_name $route_dir/eco_check.rpt
  finish_step repair

  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $route_dir/eco_violations.rpt -verbose 1
  check_antennas -report_file $route_dir/eco_antenna.rpt
  drt::check_drc -output_file $route_dir/eco_drc.rpt
  finish_step route

  extract_wires $route_dir/eco_final.spef
  report_design_area
  report_corner_slack
  report_tns -digits 3
  puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d load and %d slew limits broken" $round \
    [worst_slack -max] [worst_slack -min] [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]]
}

write_db $route_dir/eco.odb
finish_step eco
