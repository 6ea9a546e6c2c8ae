# Clock insertion delay and skew

# The limits are the specification's: insertion delay at most 2.7 ns and skew at most 0.6 ns, over every register
# and SRAM clock pin, at the slow corner in functional mode. Both are read from the late (max) rising arrival at
# each pin, so the skew is the spread of the arrivals and holds no derate difference. The fast corner is reported
# without a limit.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/kit.tcl
source $flow_dir/rc_corners.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set insertion_limit [setting CLOCK_INSERTION_LIMIT 2.7]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set design [setting CLOCK_TREE_DB ""]
set sdc [setting CLOCK_TREE_SDC [setting FUNC_SDC constraints/func.sdc]]
set report [setting CLOCK_TREE_REPORT ""]
set corner [setting CLOCK_TREE_CORNER slow]
set spef [setting CLOCK_TREE_SPEF ""]
if {$design eq "" || ![file exists $design]} {
  puts "clock tree: FAIL, no design '$design'"
  exit 1
}
if {$corner ni {slow fast}} {
  puts "clock tree: FAIL, unknown corner '$corner'"
  exit 1
}
set limited [expr {$corner eq "slow"}]
if {$limited} {
  puts "clock tree: $design, limits $insertion_limit ns insertion and $skew_limit ns skew"
} else {
  puts "clock tree: $design, no limit at the $corner corner"
}

# Time the corner with the built tree, on the parasitics of its RC corner once the design is routed, with the
# cell views of sign-off
read_db $design
set ::clock_tree_built 1
if {$spef ne ""} {
  use_signoff_cell_views
  read_corner $corner
  if {[catch {read_corner_parasitics $corner $spef} message]} {
    puts "clock tree: FAIL, $message"
    exit 1
  }
  read_sdc $sdc
  read_corner_parasitics $corner $spef
  set label [corner_label $corner]
} else {
  read_corner $corner
  read_sdc $sdc
  set_wire_values
  estimate_parasitics -placement
  set label "$corner corner, estimated wires"
}
set_propagated_clock [all_clocks]
puts "clock tree: timed at the $label"

# A spare flip-flop has its clock and every other input on a tie cell's net and its outputs unloaded until a
# metal-only ECO uses it. An open pin reads as the net NULL.
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc tie_driven {pin} {
  set net [pin_net $pin]
  if {$net eq ""} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $drivers] == 1 &&
    [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]}]
}

proc spare_register {cell} {
  foreach pin [get_pins -of_objects $cell] {
    set net [pin_net $pin]
    switch -- [get_property $pin direction] {
      input {
        set spare [tie_driven $pin]
      }
      output {
        set spare [expr {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction != output"]] == 0
          && [llength [get_ports -quiet -of_objects $net]] == 0)}]
      }
      default {
        set spare 0
      }
    }
    if {!$spare} {
      return 0
    }
  }
  return 1
}

# Collect the register clock pins, leaving out clock gates, whose outputs are clocks, and spare flip-flops
set sinks {}
set tied {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_property $cell liberty_cell] name] eq $sram_cell} {
    continue
  }
  set clocked_outputs [get_pins -of_objects $cell -filter "direction == output && is_clock"]
  if {[llength $clocked_outputs]} {
    continue
  }
  if {[tie_driven $pin] && [spare_register $cell]} {
    lappend tied [get_full_name $pin]
    continue
  }
  lappend sinks $pin
}
set registers [llength $sinks]
if {[llength $tied]} {
  puts "clock tree: [llength $tied] spare flip-flops, every input tied, no load, left out, first [lindex $tied 0]"
}

# Add every clock pin of every SRAM
set srams 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property [get_property $cell liberty_cell] name] ne $sram_cell} {
    continue
  }
  incr srams
  set clock_pins [get_pins [get_full_name $cell]/*_CLK]
  if {[llength $clock_pins] == 0} {
    puts "clock tree: FAIL, no clock pin found on [get_full_name $cell]"
    exit 1
  }
  foreach pin $clock_pins {
    lappend sinks $pin
  }
}
puts "clock tree: $registers register clock pins, $srams SRAMs with [expr {[llength $sinks] - $registers}] clock pins"
if {$registers == 0 || $srams != 8} {
  puts "clock tree: FAIL, expected registers and 8 SRAMs"
  exit 1
}

# Read the late rising arrival at each pin; a pin that the clock does not reach fails
set arrivals {}
set unclocked {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set sram_arrivals [lmap item $arrivals {
  if {![string match *u_sram/* [lindex $item 1]]} continue
  lindex $item 0
}]

if {$report ne ""} {
  set out [open $report w]
  puts $out "pin\tarrival_ns"
  foreach item $arrivals {
    puts $out "[lindex $item 1]\t[format %.4f [lindex $item 0]]"
  }
  close $out
  puts "clock tree: arrivals in $report"
}

puts [format "clock tree: %s, earliest %.3f ns at %s" $label $earliest $earliest_pin]
puts [format "clock tree: %s, latest %.3f ns at %s" $label $latest $latest_pin]
puts [format "clock tree: %s, SRAM clock pins from %.3f to %.3f ns" $label \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
if {$limited} {
  puts [format "clock tree: %s, insertion delay %.3f ns (limit %.3f), skew %.3f ns (limit %.3f)" \
    $label $latest $insertion_limit $skew $skew_limit]
} else {
  puts [format "clock tree: %s, insertion delay %.3f ns, skew %.3f ns (no limit)" $label $latest $skew]
}

set failures {}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] pins without a clock arrival, first [lindex $unclocked 0]"
}
if {$limited && $latest > $insertion_limit} {
  lappend failures [format "insertion delay %.3f ns over %.3f ns" $latest $insertion_limit]
}
if {$limited && $skew > $skew_limit} {
  lappend failures [format "skew %.3f ns over %.3f ns" $skew $skew_limit]
}
if {[llength $failures]} {
  puts "clock tree: FAIL at the $label, [join $failures {; }]"
  exit 1
}
puts "clock tree: PASS at the $label"
