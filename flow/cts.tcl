# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl

set route_dir $::env(ROUTE_DIR)
read_db $::env(PLACED_DB)
read_corner_libs
set ::clock_tree_built 0
read_sdc $::env(DESIGN_SDC)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
finish_step read

# Take the SRAM clock pins off the clock, so that the tree builder does not put them on a tree of their own
set sram_clock_pins {}
set sram_clock_terms 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    incr sram_clock_terms [regexp {_CLK$} [$mterm getName]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "clk" && [$iterm isInputSignal]} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off the clock"
if {[llength $sram_clock_pins] != $sram_clock_terms} {
  error "expected $sram_clock_terms SRAM clock pins on clk, found [llength $sram_clock_pins]"
}

# Build with buffers alone, so that the SRAM clock pins can join the tree at any net without a change of phase.
# The tree builder builds below the trunk's taps and the clock gates; CLOCK_TRUNK=0 leaves the whole tree to it.
set trunk [expr {![info exists ::env(CLOCK_TRUNK)] || $::env(CLOCK_TRUNK) ne "0"}]
set tree_options [list -sink_clustering_size 8 -max_skew 0.25 -no_inverters]
if {$trunk} {
  source $flow_dir/clock_trunk.tcl
  finish_step trunk
}
# Hold every net of the tree to the kit's fanout limit of 8, which applies to clock nets too
set_max_fanout 8 [current_design]
clock_tree_synthesis {*}$tree_options
finish_step clock_tree_synthesis

source $flow_dir/sram_clock.tcl
finish_step sram_clock

if {$trunk} {
  set_propagated_clock [all_clocks]
  balance_trees $tree_nets $balance_buffer 12
  finish_step balance
}

# Time with the built tree, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow -digits 3
report_corner_slack
finish_step timing_after_tree

# Repair the data paths against the built tree, at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
finish_step repair_timing

global_connect
detailed_placement
check_placement -verbose -report_file_name $route_dir/cts_check.rpt
finish_step detailed_placement

estimate_parasitics -placement
report_design_area
report_corner_slack
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $route_dir/cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 \
  >> $route_dir/cts_timing.rpt

write_def $route_dir/cts.def
write_verilog $route_dir/cts.v
write_db $route_dir/cts.odb
finish_step cts
