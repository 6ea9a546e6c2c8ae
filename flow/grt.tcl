# Global routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl

set route_dir $::env(ROUTE_DIR)
read_db $route_dir/cts.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $layout_dont_use
finish_step read

# Route with the capacity cuts of the settings
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set markers $route_dir/grt_congestion.rpt

# Route every net and stop above the overflow limit. The overflow is taken from the router's final congestion
# table; the marker file is written only when some gcell edge overflows, so its tracks must then add up to the
# table's total. Overflowing routes, their guides and their timing are kept for the diagnosis.
proc route_and_check {label} {
  file delete -force $::markers
  tee -variable output [list global_route -allow_congestion -congestion_iterations 100 -verbose \
    -congestion_report_file $::markers]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output -> overflow]} {
    error "global route: no final congestion table in the router's output"
  }
  set overflowed 0
  if {$overflow > 0} {
    if {![file exists $::markers]} {
      error "global route: $overflow tracks over capacity but no congestion markers in $::markers"
    }
    set file [open $::markers]
    set text [read $file]
    close $file
    set overflowed [regexp -all {violation type} $text]
    set marked 0
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] {
      incr marked $tracks
    }
    if {$overflowed != [regexp -all {congestion:\d+} $text] || $marked != $overflow} {
      error "global route: markers in $::markers add up to $marked tracks, the router's table to $overflow"
    }
  }
  puts "global route: $label, $overflowed gcell edges over capacity by $overflow tracks in all"
  if {$overflow > $::route_overflow_limit} {
    estimate_parasitics -global_routing
    report_corner_slack
    report_tns -digits 3
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
      > $::route_dir/grt_overflow_timing.rpt
    write_guides $::route_dir/grt_overflow.guide
    write_db $::route_dir/grt_overflow.odb
    error "global route overflows by $overflow tracks, over the limit of $::route_overflow_limit, see $::markers"
  }
}
route_and_check placed
finish_step global_route

# Repair on the global routes only what misses: setup if it fails and hold below the margin. Repair that also
# works on passing paths moved thousands of cells here and left tracks over capacity that no route removed.
# Every net is then routed again and held to the same limit.
estimate_parasitics -global_routing
report_corner_slack
global_route -start_incremental
if {$grt_setup_repair && [worst_slack -max] < 0.0} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
route_and_check repaired
finish_step repair_timing

estimate_parasitics -global_routing
report_design_area
report_corner_slack
report_tns -digits 3

write_guides $route_dir/grt.guide
write_db $route_dir/grt.odb
finish_step grt
