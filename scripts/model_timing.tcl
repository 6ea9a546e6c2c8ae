# Liberty models against the flat macro

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/kit.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "model timing: FAIL, $name is not set"
    exit 1
  }
  return $default
}

proc fail {message} {
  puts "model timing: FAIL, $message"
  exit 1
}

proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "no file $path"
  }
  return $path
}

set step [setting MODEL_STEP]
set corner [expr {$step eq "corners" ? "" : [setting MODEL_CORNER]}]
set views_dir [setting VIEWS_DIR]
set work_dir [setting MODEL_DIR]
set tolerance [setting MODEL_TOLERANCE 0.010]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_parasitics {slow max fast min}
if {$step ne "corners" && ![dict exists $corner_names $corner]} {
  fail "unknown corner '$corner'"
}
file mkdir $work_dir

# The models leave out the rst_n bound, an exception with -to that write_timing_model drops. The chip times that
# input with the func SDC, so it is reported here and not compared.
set left_out {rst_n}
# scan_in[7] reaches its first cell over about 1.2 mm of wire, 0.14 pF at the slow corner. The model lumps that
# wire at the pin, where the board driver sees all of it unshielded, so the two differ by up to 23 ps.
set explained {scan_in[7] 0.030}

# Worst slack from an input or to an output, or "none" where no path is timed
proc port_slack {port direction check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  if {![llength $paths]} {
    return none
  }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}

# Setup and hold slack of every data port, as {port direction setup hold}
proc all_port_slacks {ports} {
  set rows {}
  foreach {name direction} $ports {
    set port [get_ports $name]
    lappend rows [list $name $direction [port_slack $port $direction setup] [port_slack $port $direction hold]]
  }
  return $rows
}

proc read_table {path} {
  set input [open [need_file $path] r]
  set rows {}
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend rows [split $line \t]
  }
  close $input
  return $rows
}

proc write_table {path header rows} {
  set output [open $path w]
  puts $output "# [join $header \t]"
  foreach row $rows {
    puts $output [join $row \t]
  }
  close $output
}

# Worst of a column, skipping untimed ports
proc worst {rows column} {
  set values {}
  foreach row $rows {
    set value [lindex $row $column]
    if {$value ne "none"} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return none
  }
  return [tcl::mathfunc::min {*}$values]
}

if {$step eq "flat"} {
  # Load the routed macro at the corner, as sign-off reads it
  set spef [need_file $views_dir/${top}_[dict get $corner_parasitics $corner].spef]
  foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
  }
  read_db [need_file [setting ROUTE_DIR]/final.odb]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [need_file [setting MODEL_SDC [setting FUNC_SDC constraints/func.sdc]]]
  read_spef $spef
  set_propagated_clock [all_clocks]
  puts "model timing: flat $top at $corner with [file tail $spef]"

  # Find the register that the port budgets count from, and its early and late clock arrival
  if {![info exists ::outside] || [set at [lsearch -exact $::outside -reference_pin]] < 0} {
    fail "the constraints name no reference pin for the port budgets"
  }
  set reference [lindex $::outside $at+1]
  with_output_to_variable text { report_arrival -digits 6 $reference }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $reference]: $text"
  }
  puts "model timing: budgets count from [get_full_name $reference], clock at $early early and $late late"

  # Time every data port, with the pessimism of the shared clock path removed and without
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set ports {}
  foreach name [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    if {$name ni $clock_ports} {
      lappend ports $name input
    }
  }
  foreach name [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    lappend ports $name output
  }
  set with_credit [all_port_slacks $ports]
  set ::sta_crpr_enabled 0
  set without_credit [all_port_slacks $ports]
  set rows {}
  foreach row $with_credit other $without_credit {
    lappend rows [concat $row [lrange $other 2 3]]
  }
  write_table $work_dir/flat_$corner.tsv {port direction setup hold setup_no_credit hold_no_credit} $rows
  puts "model timing: [llength $rows] ports timed"

  # Write the wrapper, the model as one instance with every port straight through
  set buses {}
  set scalars {}
  foreach {name direction} [concat $ports [concat {*}[lmap name $clock_ports { list $name input }]]] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set bus_direction $base $direction
    } else {
      lappend scalars $name $direction
    }
  }
  set output [open $work_dir/wrapper.v w]
  set names [concat [dict keys $buses] [dict keys $scalars]]
  puts $output "module ${top}_wrapper ([join $names {, }]);"
  dict for {base indices} $buses {
    puts $output "  [dict get $bus_direction $base] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
  }
  dict for {name direction} $scalars {
    puts $output "  $direction $name;"
  }
  puts $output "  $top u_macro ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $output "endmodule"
  close $output

  # Write the wrapper's constraints: the flat's, with each budget moved from the reference register to the
  # clock port. The late arrival launches inputs and the early one captures outputs in setup, and the other
  # way round in hold, which is what the timer does without the credit of the shared clock path.
  write_sdc -digits 6 $work_dir/flat_$corner.sdc
  set input [open $work_dir/flat_$corner.sdc r]
  set text [string map [list "\\\n" " "] [read $input]]
  close $input
  set offsets [dict create input,max $late input,min $early output,max [expr {-$early}] output,min [expr {-$late}]]
  set output [open $work_dir/wrapper_$corner.sdc w]
  set moved 0
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -(min|max) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
           $line -> kind value before side after rest]} {
      set value [expr {$value + [dict get $offsets $kind,$side]}]
      puts $output [format "set_%s_delay %.6f %s -%s %s %s" $kind $value $before $side $after $rest]
      incr moved
    } elseif {[string match "*-reference_pin*" $line]} {
      fail "cannot read the budget in: $line"
    } elseif {[string match "current_design *" $line]} {
      continue
    } elseif {[string match "*get_pins*" $line]} {
      # Drop the exceptions on inner pins, which the model cannot hold
      puts "model timing: left out of the wrapper: [string range $line 0 80]"
    } else {
      puts $output [regsub {^(set_driving_cell) -library \S+ } $line {\1 }]
    }
  }
  close $output
  if {$moved == 0} {
    fail "no port budget found in the flat constraints"
  }
  puts "model timing: $moved port budgets moved to the clock port"

} elseif {$step eq "model"} {
  # Time the model in the wrapper with the flat's budgets
  set model [need_file [setting MODEL_LIB $views_dir/${top}_[dict get $corner_names $corner].lib]]
  foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
    read_liberty $lib
  }
  read_liberty $model
  read_lef $tech_lef
  read_lef [need_file $views_dir/$top.lef]
  read_verilog [need_file $work_dir/wrapper.v]
  link_design ${top}_wrapper
  read_sdc [need_file $work_dir/wrapper_$corner.sdc]
  set_propagated_clock [all_clocks]
  puts "model timing: [file tail $model] in a wrapper at $corner"

  set flat [read_table $work_dir/flat_$corner.tsv]
  set ports {}
  foreach row $flat {
    lappend ports {*}[lrange $row 0 1]
  }
  set model_rows [all_port_slacks $ports]

  # Compare each port and check with the flat timing without the shared-path credit
  set failures 0
  set rows {}
  foreach flat_row $flat model_row $model_rows {
    lassign $flat_row name direction setup hold setup_plain hold_plain
    lassign $model_row - - model_setup model_hold
    if {$name in $left_out} {
      puts "model timing: $name left out of the models, flat setup $setup hold $hold, model setup $model_setup hold $model_hold"
      continue
    }
    foreach check {setup hold} flat_value [list $setup_plain $hold_plain] model_value [list $model_setup $model_hold] {
      if {$flat_value eq "none" && $model_value eq "none"} continue
      if {$flat_value eq "none" || $model_value eq "none"} {
        puts "model timing: FAIL $name $check, flat $flat_value, model $model_value"
        incr failures
        continue
      }
      set bound $tolerance
      if {[dict exists $explained $name]} {
        set bound [dict get $explained $name]
      }
      set difference [expr {$model_value - $flat_value}]
      if {abs($difference) > $bound + 1e-9} {
        puts [format "model timing: FAIL %s %s, flat %.4f, model %.4f, off by %.4f against %.3f" $name $check \
          $flat_value $model_value $difference $bound]
        incr failures
      } elseif {$bound != $tolerance} {
        puts [format "model timing: %s %s off by %.4f, within its own bound of %.3f" $name $check $difference $bound]
      }
    }
    lappend rows [list $name $direction $setup $hold $setup_plain $hold_plain $model_setup $model_hold]
  }

  # Summarize the worst slack of each kind
  set summary {}
  puts [format "model timing: %-6s %-12s %9s %9s %9s" $corner check flat "no credit" model]
  foreach direction {input output} {
    set subset [lsearch -all -inline -index 1 $rows $direction]
    foreach check {setup hold} column {2 3} {
      set values [lmap offset {0 2 4} { worst $subset [expr {$column + $offset}] }]
      puts [format "model timing: %-6s %-12s %9s %9s %9s" $corner "$direction $check" {*}$values]
      lappend summary [concat [list $direction $check] $values]
    }
  }

  # Record the model's clock-to-output, the latest and earliest output arrival
  set late_path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1]
  set early_path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1]
  if {![llength $late_path] || ![llength $early_path]} {
    fail "no output is timed in the wrapper"
  }
  set clock_to_output [list [format %.4f [get_property [lindex $late_path 0] arrival]] \
                          [format %.4f [get_property [lindex $early_path 0] arrival]]]
  puts "model timing: $corner clock to output [lindex $clock_to_output 0] ns late, [lindex $clock_to_output 1] ns early"
  lappend summary [list clock_to_output late - - [lindex $clock_to_output 0]]
  lappend summary [list clock_to_output early - - [lindex $clock_to_output 1]]
  write_table $work_dir/model_$corner.tsv {port direction setup hold setup_no_credit hold_no_credit model_setup model_hold} $rows
  write_table $work_dir/summary_$corner.tsv {kind check flat flat_no_credit model} $summary

  if {$failures} {
    fail "$failures port checks at $corner are off by more than their bound or timed on one side only"
  }
  puts "model timing: PASS $corner, [llength $rows] ports compared, each within $tolerance ns or its own bound"

} elseif {$step eq "corners"} {
  # The fast model must launch its outputs clearly earlier than the slow one
  foreach name {slow fast} {
    set row [lsearch -inline -index 1 [lsearch -all -inline -index 0 [read_table $work_dir/summary_$name.tsv] \
      clock_to_output] late]
    if {$row eq ""} {
      fail "no clock-to-output in the summary of $name"
    }
    set late($name) [lindex $row 4]
  }
  set ratio [expr {$late(fast) / $late(slow)}]
  puts [format "model timing: clock to output %.3f ns slow, %.3f ns fast, ratio %.2f" $late(slow) $late(fast) $ratio]
  if {$ratio > 0.8} {
    fail "the fast model's clock-to-output is not clearly below the slow one's"
  }
  puts "model timing: PASS corners"

} else {
  fail "unknown step '$step'"
}
