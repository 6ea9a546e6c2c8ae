# Broadcast control registers and their lane copies

# Per-lane copies of the control that reaches every lane: register name pattern, and the lane from its indices
set control_copies {
  {band_index  {^lane_bank\[(\d+)\]\.u_lane\.lb_band\[(\d+)\]$}}
  {pass_state  {^lane_bank\[(\d+)\]\.u_lane\.lb_pass\[(\d+)\]$}}
  {lane_enable {^lane_bank\[(\d+)\]\.u_lane\.lb_enable()$}}
  {class_valid {^u_argmin\.lane_class_valid\[(\d+)\]()$}}
  {class_index {^u_argmin\.lane_class_index\[(\d+)\]()$}}
}

# Name of the register that a flip-flop implements, without the mapping suffix of synthesis
proc register_name {cell} {
  return [lindex [split [get_full_name $cell] \$] 0]
}

# Format a time in ns, or INF for an untimed pin
proc ns_text {value} {
  if {$value eq "" || abs($value) > 1e6} {
    return INF
  }
  return [format %.4f $value]
}

proc late_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set times [lmap time [list $rise $fall] {
    if {$time eq "" || abs($time) > 1e6} continue
    set time
  }]
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$times]
}

# Follow a driver through buffers and inverters to its loads, leaving out scan data inputs and the delay cells of
# the scan chain in front of them. Return the number of loads, the number of buffers and inverters on the way to
# them, and the latest arrival at a load.
proc buffer_tree {driver} {
  set loads 0
  set buffers 0
  set latest ""
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return [list 0 0 ""]
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set view [get_property $cell liberty_cell]
    if {$view ne "" && ([get_property $view is_buffer] || [get_property $view is_inverter])} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lassign [buffer_tree $output] below_loads below_buffers below_latest
        if {$below_loads == 0} {
          continue
        }
        incr loads $below_loads
        incr buffers [expr {$below_buffers + 1}]
        if {$latest eq "" || $below_latest > $latest} {
          set latest $below_latest
        }
      }
      continue
    }
    if {[get_property $load lib_pin_name] eq "SCD"} {
      continue
    }
    incr loads
    set arrival [late_arrival $load]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return [list $loads $buffers $latest]
}

# Register or port that a path starts at
proc start_name {pin} {
  if {[catch {register_name [get_cells -of_objects $pin]} name] || $name eq ""} {
    return [get_full_name $pin]
  }
  return $name
}

# Output and data pins of a flip-flop
proc register_pins {cell} {
  set output [get_pins -quiet [get_full_name $cell]/Q]
  set data [get_pins -quiet [get_full_name $cell]/D]
  if {$output eq "" || $data eq ""} {
    error "control nets: [get_full_name $cell] has no Q or D pin"
  }
  return [list $output $data]
}

# One table line of a register: loads, buffers, tree delay, setup slack into D with the start of that path, and
# the worst setup slack of the paths that start at Q
proc control_line {kind group cell lane} {
  lassign [register_pins $cell] output data
  lassign [buffer_tree $output] loads buffers latest
  set launch [late_arrival $output]
  set delay [expr {$launch eq "" || $latest eq "" ? "" : $latest - $launch}]
  set start -
  set into [find_timing_paths -path_delay max -to $data]
  if {[llength $into]} {
    set start [start_name [get_property [lindex $into 0] startpoint]]
  }
  return [join [list $kind $group [register_name $cell] $lane $loads $buffers [ns_text $delay] \
    [ns_text [get_property $data slack_max]] $start [ns_text [get_property $output slack_max]]] \t]
}

# Write a line for every copy, then one for every register outside the lanes that starts the worst path into a
# copy. Those are the central control registers whose broadcast the copies take up.
proc write_control_nets {path} {
  set copies {}
  foreach cell [all_registers -cells] {
    set name [register_name $cell]
    foreach entry $::control_copies {
      lassign $entry group pattern
      if {[regexp $pattern $name -> first second]} {
        set lane [expr {$group eq "class_index" ? $first / 3 : $first}]
        lappend copies [list $group $name $lane $cell]
      }
    }
  }
  if {![llength $copies]} {
    error "control nets: no lane copy of a control register found"
  }

  set out [open $path w]
  puts $out [join {kind group register lane loads buffers tree_ns d_slack_ns d_start q_slack_ns} \t]
  set sources {}
  foreach copy [lsort -index 1 -dictionary $copies] {
    lassign $copy group name lane cell
    set line [control_line copy $group $cell $lane]
    puts $out $line
    set start [lindex [split $line \t] 8]
    if {$start ne "-" && ![string match lane_bank* $start] && ![dict exists $sources $start]} {
      dict set sources $start $group
    }
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [register_name $cell] $cell
  }
  set written 0
  dict for {name group} $sources {
    if {[dict exists $registers $name]} {
      puts $out [control_line source $group [dict get $registers $name] -]
      incr written
    }
  }
  close $out
  puts "control nets: [llength $copies] copies and $written sources in $path"
}

# Write the worst setup paths, one per endpoint, and mark those that start at a control register or end at a copy
proc write_worst_paths {path count control_table} {
  set control {}
  set copies {}
  set table [open $control_table]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] kind group name
    dict set control $name $kind
    if {$kind eq "copy"} {
      dict set copies $name $group
    }
  }
  close $table

  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap end $paths {list [get_property $end slack] $end}]]
  set out [open $path w]
  puts $out [join {rank slack_ns startpoint endpoint starts_at ends_at} \t]
  set rank 0
  foreach item [lrange $ranked 0 [expr {$count - 1}]] {
    set end [lindex $item 1]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set starts_at -
    set ends_at -
    set name [start_name $start_pin]
    if {[dict exists $control $name]} {
      set starts_at "[dict get $control $name] $name"
    }
    set name [start_name $end_pin]
    if {[dict exists $copies $name]} {
      set ends_at "copy $name"
    }
    puts $out [join [list [incr rank] [ns_text [lindex $item 0]] [get_full_name $start_pin] [get_full_name $end_pin] \
      $starts_at $ends_at] \t]
  }
  close $out
  puts "control nets: worst $rank setup paths in $path"
}
