# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

set route_dir $::env(ROUTE_DIR)
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set constraints_dir [file join [file dirname $flow_dir] constraints]
set mode_sdcs [dict create func $constraints_dir/func.sdc shift $constraints_dir/shift.sdc]
foreach {mode variable} {func FUNC_SDC shift SHIFT_SDC} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set mode_sdcs $mode $::env($variable)
  }
}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
# Sign-off times the slow corner on maximum RC and the fast one on minimum RC
set corner_parasitics {slow max fast min}
file mkdir $views_dir
read_db $route_dir/final.odb

proc corner_spef {corner} {
  return $::views_dir/${::top}_[dict get $::corner_parasitics $corner].spef
}

# Load the parasitics of each corner, before and again after the constraints. Once the port budgets have asked
# for clock arrivals, a port load set later is timed wrongly until the parasitics are read anew.
proc read_constraints {sdc corners} {
  set reads [lmap corner $corners {
    if {[llength $corners] > 1} {
      list -corner $corner [corner_spef $corner]
    } else {
      list [corner_spef $corner]
    }
  }]
  foreach arguments $reads {
    read_spef {*}$arguments
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach arguments $reads {
    read_spef {*}$arguments
  }
  set_propagated_clock [all_clocks]
}

if {$step eq "abstract"} {
  # Block every layer up to TopMetal1 over the die; the pins are cleared from the obstructions afterwards
  write_abstract_lef -bloat_occupied_layers $views_dir/abstract.lef

  # Leave out the cells without a signal pin, as the netlist that sign-off proves equal to the RTL does
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lmap pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        set pin
      }]
      if {![llength $signals]} {
        lappend physical [$master getName]
      }
    }
  }
  puts "views: netlist without [join $physical {, }]"
  write_verilog -remove_cells $physical $views_dir/$top.v
  finish_step abstract

} elseif {$step in {func shift}} {
  # Write one mode's constraints with the port budgets resolved against the tree at both corners
  read_corner_libs
  read_constraints [dict get $mode_sdcs $step] {slow fast}
  write_sdc -digits 4 $views_dir/${top}_$step.sdc.written

  # Name no library in the drivers, so that the file reads with either corner's cells
  set input [open $views_dir/${top}_$step.sdc.written r]
  set text [read $input]
  close $input
  set drivers [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
  puts "views: $drivers driving cells without their library"
  set output [open $views_dir/${top}_$step.sdc w]
  puts -nonewline $output $text
  close $output
  file delete $views_dir/${top}_$step.sdc.written
  finish_step "constraints $step"

} elseif {[dict exists $corner_names $step]} {
  # Load one corner alone, because a second corner in the session would lend the model its clock-to-output delays
  foreach lib [dict get [list slow $slow_libs fast $fast_libs] $step] {
    read_liberty $lib
  }

  # Read the functional constraints without their board driver, because the model would add the clock port's
  # driving cell to every arc. The driver belongs to the design that uses the model.
  rename set_driving_cell views_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints [dict get $mode_sdcs func] $step
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
  report_parasitic_annotation

  set corner [dict get $corner_names $step]
  puts "views: $corner from [file tail [corner_spef $step]]"
  write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  finish_step "timing model $corner"

} else {
  error "unknown view step $step"
}
