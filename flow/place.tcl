# Placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl

read_db $pnr_dir/pdn.odb
read_slow_libs
read_sdc $::env(DESIGN_SDC)
set_wire_values
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use

# Place the cells for timing
global_placement -timing_driven -density $place_density
finish_step global_placement

source $flow_dir/scan_stitch.tcl
finish_step scan_stitch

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

global_connect
detailed_placement
check_placement -verbose -report_file_name $pnr_dir/place_check.rpt
finish_step detailed_placement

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
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $pnr_dir/place_timing.rpt
source $flow_dir/endpoint_slack.tcl
write_endpoint_slack $pnr_dir/place_endpoints.tsv

write_def $pnr_dir/place.def
write_verilog $pnr_dir/place.v
write_db $pnr_dir/place.odb
finish_step place
