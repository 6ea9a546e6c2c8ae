# Timing of the routed design

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/rc_corners.tcl
source $flow_dir/endpoint_slack.tcl
source $flow_dir/control_nets.tcl

set corner $::env(ROUTED_CORNER)
set check_dir $::env(ROUTED_CHECK_DIR)
file mkdir $check_dir

# Mode: func from DESIGN_SDC, or shift from SHIFT_SDC
set mode func
if {[info exists ::env(ROUTED_MODE)]} {
  set mode $::env(ROUTED_MODE)
}
if {![dict exists {func DESIGN_SDC shift SHIFT_SDC} $mode]} {
  error "routed timing: unknown mode '$mode'"
}
set sdc $::env([dict get {func DESIGN_SDC shift SHIFT_SDC} $mode])

# Load one corner with its RC corner's parasitics ahead of the constraints, because the port budgets take their
# reference register from the clock arrivals that the constraints see. Read them again after the constraints,
# as sign-off does.
use_signoff_cell_views
read_db $::env(ROUTE_DIR)/final.odb
read_corner $corner
read_corner_parasitics $corner $::env(ROUTED_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
read_corner_parasitics $corner $::env(ROUTED_SPEF)
set_propagated_clock [all_clocks]
set label "[corner_label $corner] in $mode"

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

set report $check_dir/timing_[expr {$mode eq "func" ? $corner : "${mode}_$corner"}].rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report

# Window of each port in ROUTED_WINDOW_PORTS at the registers, counted from the mean clock arrival as the port
# budgets are. The port must be settled by the input delay plus its setup slack after an edge, that is the period
# less both before the next one, and may change from its hold slack before an edge.
if {[info exists ::env(ROUTED_WINDOW_PORTS)]} {
  source /opt/signoff/sdc.tcl
  set period [get_property [get_clocks clk] period]
  set mean [mean_clock_arrival clk]
  foreach port $::env(ROUTED_WINDOW_PORTS) {
    foreach {check name} {max setup min hold} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count 1000000 \
        -endpoint_path_count 1]
      if {![llength $paths]} {
        error "routed timing: $port reaches no timed endpoint at the $label"
      }
      set port_ends($name) [llength $paths]
      set port_worst($name) [lindex [lsort -real [lmap end $paths {get_property $end slack}]] 0]
    }
    set before [expr {$period - $::input_delay_max - $port_worst(setup)}]
    set after [expr {-$port_worst(hold)}]
    puts [format "routed timing: %s, %s: %d setup and %d hold endpoints, slack %.3f and %.3f ns" \
      $label $port $port_ends(setup) $port_ends(hold) $port_worst(setup) $port_worst(hold)]
    puts [format "routed timing: %s, %s at the registers: settled %.3f ns before and held %.3f ns after an edge" \
      $label $port $before $after]
    puts [format "routed timing: %s, %s at the pin: settled %.3f ns before and held %.3f ns after an edge of clk" \
      $label $port [expr {$before - $mean}] [expr {$after + $mean}]]
    puts [format "routed timing: %s, mean clock arrival %.3f ns" $label $mean]
  }
}

# Write the endpoint slacks and the control register tables for the stage report, at the slow corner
if {$mode eq "func" && $corner eq "slow"} {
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
