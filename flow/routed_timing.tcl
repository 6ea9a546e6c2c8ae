# Timing of the routed design

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/rc_corners.tcl
source $flow_dir/endpoint_slack.tcl
source $flow_dir/control_nets.tcl

set corner $::env(ROUTED_CORNER)
set check_dir $::env(ROUTED_CHECK_DIR)
file mkdir $check_dir

# Load one corner with its RC corner's parasitics ahead of the constraints, because the port budgets take their
# reference register from the clock arrivals that the constraints see. Read them again after the constraints,
# as sign-off does.
use_signoff_cell_views
read_db $::env(ROUTE_DIR)/final.odb
read_corner $corner
read_corner_parasitics $corner $::env(ROUTED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
read_corner_parasitics $corner $::env(ROUTED_SPEF)
set_propagated_clock [all_clocks]
set label [corner_label $corner]

# Check the worst setup and hold slack over every path group against 0
set failures {}
foreach {check name} {max setup min hold} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "routed timing: no $name path at the $label"
  }
  set worst [lindex [lsort -real -index 0 [lmap end $paths {list [get_property $end slack] $end}]] 0]
  lassign $worst slack end
  puts [format "routed timing: %s, %s slack %.3f ns, %s to %s" $label $name $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$slack < 0} {
    lappend failures [format "%s slack %.3f ns" $name $slack]
  }
}

set report $check_dir/timing_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report

# Write the endpoint slacks and the control register tables for the stage report, at the slow corner
if {$corner eq "slow"} {
  write_endpoint_slack $check_dir/endpoints.tsv
  write_control_nets $check_dir/control_routed.tsv
  write_worst_paths $check_dir/worst_paths.tsv 100 $check_dir/control_routed.tsv
}
finish_step "routed timing $corner"

if {[llength $failures]} {
  puts "routed timing: FAIL at the $label, [join $failures {, }]"
  exit 1
}
puts "routed timing: PASS at the $label"
