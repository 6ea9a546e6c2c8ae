# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set route_dir $::env(ROUTE_DIR)
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set constraints_dir [file join [file dirname $flow_dir] constraints]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
file mkdir $views_dir
read_db $route_dir/final.odb

if {$step eq "abstract"} {
  # Write the abstract and the netlist without filler cells
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$top.v
  finish_step abstract

  # Extract with the RC rules of the kit's OpenROAD platform, or else with the same rules in the kit
  set rules [file dirname $platform_lef_dir]/rcx_patterns.rules
  if {![file exists $rules]} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  }
  puts "views: extraction rules $rules"
  # A trial on an unrouted design passes -allow_connection_faults here
  set extract_options {}
  if {[info exists ::env(VIEWS_EXTRACT_OPTIONS)]} {
    set extract_options $::env(VIEWS_EXTRACT_OPTIONS)
  }
  extract_parasitics -ext_model_file $rules {*}$extract_options
  write_spef $views_dir/$top.spef
  finish_step parasitics

} elseif {$step in {func shift}} {
  # Write one mode's constraints as the timer reads them, with the port budgets resolved against the tree at
  # both corners
  read_corner_libs
  read_spef $views_dir/$top.spef
  set ::clock_tree_built 1
  read_sdc $constraints_dir/$step.sdc
  write_sdc -digits 4 $views_dir/${top}_$step.sdc
  finish_step "constraints $step"

} elseif {[dict exists $corner_names $step]} {
  # Load one corner alone, because a second corner in the session would lend the model its clock-to-output delays
  foreach lib [dict get [list slow $slow_libs fast $fast_libs] $step] {
    read_liberty $lib
  }
  read_spef $views_dir/$top.spef

  # Read the functional constraints without their board driver, because the model would add the clock port's
  # driving cell to every arc. The driver belongs to the design that uses the model.
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $constraints_dir/func.sdc
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  report_parasitic_annotation

  set corner [dict get $corner_names $step]
  write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  finish_step "timing model $corner"

} else {
  error "unknown view step $step"
}
