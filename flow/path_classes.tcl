# Worst setup paths by class at placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/control_nets.tcl

read_db $pnr_dir/place.odb
read_slow_libs
read_sdc $::env(DESIGN_SDC)
set_wire_values
estimate_parasitics -placement

# Sort the register data pins into classes by the register they belong to
set classes {
  {sram_read_capture  {^lane_bank\[\d+\]\.u_bank\.lr_}}
  {lane_operand       {^lane_bank\[\d+\]\.u_lane\.lb_}}
  {multiply           {^lane_bank\[\d+\]\.u_lane\.lm[12]_}}
  {accumulate         {^lane_bank\[\d+\]\.u_lane\.la_}}
  {fp32_stages        {^u_fp32\.}}
}
set class_pins [dict create]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set register [register_name [get_cells -of_objects $pin]]
  foreach class $classes {
    lassign $class name pattern
    if {[regexp $pattern $register]} {
      dict lappend class_pins $name $pin
      break
    }
  }
}

# Control fan-out starts at the broadcast registers and their lane copies
set control_starts {}
foreach cell [all_registers -cells] {
  set register [register_name $cell]
  foreach copy $control_copies {
    if {[regexp [lindex $copy 1] $register]} {
      lappend control_starts $cell
      break
    }
  }
}
set clock_gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *] -filter "lib_pin_name == GATE"]

# Report the worst path of each class, with its start, end, slack and the cells on it
set report [open $pnr_dir/place_classes.rpt w]
proc report_class {name selection} {
  set paths [find_timing_paths -path_delay max -corner [lindex [sta::corners] 0] -group_path_count 1 \
    -endpoint_path_count 1 {*}$selection]
  if {![llength $paths]} {
    error "path classes: no path for class $name"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set cells [expr {[llength [get_property $path points]] / 2}]
  set line [format "%-18s %8.3f ns  %3d points  %s -> %s" $name [get_property $path slack] $cells $start $end]
  puts $line
  puts $::report $line
}
dict for {name pins} $class_pins {
  report_class $name [list -to $pins]
}
report_class control_fanout [list -from $control_starts]
# The reset input is bounded by its own maximum delay to the synchronizer, so it is left out of the ports
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "rst_n"} {
    lappend inputs $port
  }
}
report_class input_ports [list -from $inputs]
report_class output_ports [list -to [all_outputs]]
report_class clock_gating [list -to $clock_gate_enables]
close $report
