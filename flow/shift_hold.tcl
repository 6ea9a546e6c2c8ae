# Hold and load limits in scan shift on the routed design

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
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $layout_dont_use

# Count the delay cells and buffers of the data paths, with their area
proc report_hold_cells {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create delay 0 buffer 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_dlygate* $name]} {
      set kind delay
    } elseif {[string match sg13g2_buf_* $name]} {
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
        continue
      }
      set kind buffer
    } else {
      continue
    }
    dict incr counts $kind
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "shift hold: %s, %d delay cells and %d data buffers, %.1f um2" $label \
    [dict get $counts delay] [dict get $counts buffer] $area]
}

proc report_misses {} {
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $::hold_margin -group_path_count 10000]
    puts [format "shift hold: corner %s, worst %.3f ns, %d ends below the margin of %.2f ns" $corner \
      [worst_slack -min -corner $corner] [llength $paths] $::hold_margin]
  }
}

# Load, slew and fanout limits broken in this mode
proc broken_limits {} {
  return [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count] +
    [sta::max_fanout_violation_count]}]
}

read_corner_parasitics $route_dir/eco_final.spef
report_corner_slack
report_misses
report_hold_cells "before repair"
finish_step read

# Pad only the ends that miss the margin. Without -hold_missed_only the repair also pads the ends that meet it
# narrowly, which took 1,276 cells for 29 misses here.
set misses [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000]]
puts "shift hold: $misses ends below the margin of $hold_margin ns"

# A net that func holds constant, such as the scan enable's, has its load limits checked only here, so the ECO
# before this stage never saw them
set limits [broken_limits]
puts "shift hold: $limits load, slew and fanout limits broken"
if {$misses || $limits} {
  remove_fillers
  if {$limits} {
    repair_design
  }
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose -report_file_name $route_dir/shift_hold_check.rpt
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $route_dir/shift_hold_violations.rpt -verbose 1
  drt::check_drc -output_file $route_dir/shift_hold_drc.rpt

  # Time the new extraction, which reaches the timer only through a written SPEF
  extract_parasitics -ext_model_file $rc_rules
  write_spef $route_dir/shift_hold.spef
  read_corner_parasitics $route_dir/shift_hold.spef
  report_corner_slack
  report_misses
  puts "shift hold: [broken_limits] load, slew and fanout limits broken after repair"
}
report_hold_cells "after repair"
finish_step repair

# Stop on a hold miss or a broken limit that the repair left at either corner
foreach corner {slow fast} {
  if {[worst_slack -min -corner $corner] < 0.0} {
    error [format "shift hold: corner %s still misses hold, worst slack %.3f ns" $corner \
      [worst_slack -min -corner $corner]]
  }
}
if {[broken_limits]} {
  error "shift hold: [broken_limits] load, slew and fanout limits still broken"
}

write_db $route_dir/final.odb
finish_step final
