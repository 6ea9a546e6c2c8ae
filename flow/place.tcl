# Placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl

# Both corners share one session. Corners mix there only in generated clocks and written timing views, and this
# design has one clock, no generated clock, and writes no view from this stage.
read_db $pnr_dir/pdn.odb
read_corner_libs
read_sdc $::env(DESIGN_SDC)
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use

# Fix the reset synchronizer in the middle of the core, so that its release reaches the farthest register within
# the cycle. At the southwest corner next to rst_n the release net spans the whole core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
# Take an even row, whose orientation is the cells' own
set y [expr {[$core yMin] + ($y - [$core yMin]) / (2 * $row_height) * 2 * $row_height}]
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]]} {
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site_width}]
  }
}

source $flow_dir/lane_regions.tcl
finish_step lane_regions

# Place the cells for timing
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow $place_keep_repair
finish_step global_placement

# Drop the lane regions once the lanes are placed, so that repair and clock buffers may stand anywhere and the
# legalizer moves no cell out of a region
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

if {$capture_at_pins} {
  source $flow_dir/capture_at_pins.tcl
  finish_step capture_at_pins
}

source $flow_dir/scan_stitch.tcl
finish_step scan_stitch

if {$tie_group_size > 0} {
  source $flow_dir/ties.tcl
  finish_step ties
}

# Put a buffer at every input and output port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Stand each port buffer at its pin, so that the wire from the pin ends at the buffer and the rest of the net lies
# inside the arcs of the macro's timing model. The net from the pin is kept from repair, which would otherwise
# put a new buffer wherever it likes.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $net setDoNotTouch 1
  incr moved
}
puts "port buffers: $moved placed at their pins"
finish_step buffer_ports

if {$scan_enable_tree} {
  source $flow_dir/scan_enable_tree.tcl
  finish_step scan_enable_tree
}

# Repair slew, load and fanout, the scan enable included
estimate_parasitics -placement
repair_design -case_ports
finish_step repair_design

# Size and buffer the late paths on the placed wires. This runs ahead of the clock tree because the kit's slew
# and load limits leave small cells driving long lane wires, and the stage report should show the logic of
# each stage rather than those drivers.
estimate_parasitics -placement
repair_timing -setup
finish_step repair_timing

# Pad hold at both corners, the SRAM inputs most of all. Delay cells, which synthesis never uses, are allowed
# here. The clock is still ideal, so the repair after the clock tree settles what its skew and slew move.
if {$place_hold_repair} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $place_hold_margin
  finish_step repair_hold
}

global_connect
detailed_placement
check_placement -verbose -report_file_name $pnr_dir/place_check.rpt
finish_step detailed_placement

# Put the spare-cell clusters in the free sites that the legal placement leaves
if {$place_spares} {
  source $flow_dir/spares.tcl
  check_placement -verbose -report_file_name $pnr_dir/place_check.rpt
  finish_step spares
}

# Stop on any cell left off the supply nets
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Time the placed design
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $pnr_dir/place_timing.rpt

# Report setup at the slow corner, hold at both, and the SRAM inputs on their own
proc corner_slack {corner check {pins {}}} {
  set to [expr {$pins eq {} ? {} : [list -to $pins]}]
  set paths [find_timing_paths -path_delay $check -corner $corner {*}$to]
  set worst [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
  set failing [find_timing_paths -path_delay $check -corner $corner {*}$to -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set total [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
  return [format "worst %7.3f ns, total %9.3f ns over %4d failing endpoints" $worst $total [llength $failing]]
}
set srams [get_cells -hierarchical -filter "ref_name == $sram_cell" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set summary [list "ideal clock, constraints $::env(DESIGN_SDC), hold margin $place_hold_margin ns" \
  "slow setup                 [corner_slack slow max]" \
  "slow hold                  [corner_slack slow min]" \
  "slow hold at SRAM inputs   [corner_slack slow min $sram_inputs]" \
  "fast hold                  [corner_slack fast min]" \
  "fast hold at SRAM inputs   [corner_slack fast min $sram_inputs]"]

# Count the cells that hold repair added, which it names hold*
set dbu [$block getDbUnitsPerMicron]
set hold_cells [dict create]
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    dict incr hold_cells [$master getName]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_cells]]
lappend summary [format "hold cells %d, %.1f um2" $hold_count $hold_area]
foreach master [lsort [dict keys $hold_cells]] {
  lappend summary [format "  %-24s %6d" $master [dict get $hold_cells $master]]
}

set report [open $pnr_dir/place_hold.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $sram_inputs -format full_clock_expanded -fields {slew cap} \
    -digits 3 >> $pnr_dir/place_hold.rpt
}

source $flow_dir/endpoint_slack.tcl
write_endpoint_slack $pnr_dir/place_endpoints.tsv

write_def $pnr_dir/place.def
write_verilog $pnr_dir/place.v
write_db $pnr_dir/place.odb
finish_step place
