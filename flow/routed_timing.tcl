# Timing of the routed design

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl

set route_dir $::env(ROUTE_DIR)
read_db $route_dir/final.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# Time on the extracted parasitics of the hand-off views, which have the typical RC of the rules
read_spef $::env(ROUTED_SPEF)
report_corner_slack
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $route_dir/routed_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 \
  >> $route_dir/routed_timing.rpt

# Write the endpoint slacks for the stage report
source $flow_dir/endpoint_slack.tcl
write_endpoint_slack $route_dir/routed_endpoints.tsv
finish_step routed_timing
