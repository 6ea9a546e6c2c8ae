# Clock trunk

# The trunk runs from the clk pin east along the south strip and north through the column gap to the middle of
# the core, and from there to a node in each channel. A channel node feeds the taps of the channel's two halves
# and, through a relay on each side, those of the strips level with it.
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Find the SRAM columns, the rows and the gap between the columns from the placed banks
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    set box [$inst getBBox]
    lappend sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }]
  }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]]
set gap_x0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {
  if {[lindex $box 0] == $west_edge} {lindex $box 2} else continue
}]]
set gap_x1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {
  if {[lindex $box 0] != $west_edge} {lindex $box 0} else continue
}]]
set gap_x [expr {($gap_x0 + $gap_x1) / 2}]
set row_bottoms [lsort -unique -real [lmap box $sram_boxes {lindex $box 1}]]
set row_tops [lsort -unique -real [lmap box $sram_boxes {lindex $box 3}]]
if {[llength $row_bottoms] != 4} {
  error "clock trunk: expected four SRAM rows, found [llength $row_bottoms]"
}
set south_y [expr {($core_y0 + [lindex $row_bottoms 0]) / 2}]
set channel_2_y [expr {([lindex $row_tops 0] + [lindex $row_bottoms 1]) / 2}]
set middle_y [expr {([lindex $row_tops 1] + [lindex $row_bottoms 2]) / 2}]
set channel_1_y [expr {([lindex $row_tops 2] + [lindex $row_bottoms 3]) / 2}]
set west_x [expr {($core_x0 + $west_edge) / 2}]
set east_x [expr {($east_edge + $core_x1) / 2}]
set column_west_x [expr {($west_edge + $gap_x0) / 2}]
set column_east_x [expr {($gap_x1 + $east_edge) / 2}]
puts [format "clock trunk: gap at x %.1f, channels at y %.1f and %.1f, middle at y %.1f" \
  $gap_x $channel_2_y $channel_1_y $middle_y]

# Place a buffer of the trunk at a point, driven by a net, and return its output net
proc add_trunk_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $input setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nets [$output getName]
  return $output
}
set trunk_nets {}

# Take the sinks off the clock port before the trunk joins it
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# Stand the first buffer at the pin, so that the port's weak driver does not carry the first leg
set pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMin] / double($dbu)}]
set pin_y [expr {[$pin_box yMax] / double($dbu)}]
set net [add_trunk_buffer clock_trunk_pin $trunk_cell $clock_net $pin_x [expr {$pin_y + 5.0}]]

# Run along the south strip and up the column gap with a buffer about every 650 um, because on the upper layers
# a few long legs are faster than many short ones (0.95 ns to the middle with a buffer every 300 um)
set legs [list [list $pin_x $south_y $gap_x $south_y] [list $gap_x $south_y $gap_x $middle_y]]
set count 0
set spacing 650.0
foreach leg $legs {
  lassign $leg x0 y0 x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $spacing)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set net [add_trunk_buffer clock_trunk_$count $trunk_cell $net \
      [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    incr count
  }
}
set middle_net $net

# Branch from the middle to a node in each channel, which feeds the channel halves' taps and a relay on each
# side for the strips
set nodes {}
foreach {channel y} [list channel_1 $channel_1_y channel_2 $channel_2_y] {
  set node [add_trunk_buffer clock_${channel}_node $trunk_cell $middle_net $gap_x $y]
  dict set channel_nodes $channel $node
  lappend nodes [list $node $gap_x $y 0.0]
  foreach {side x} [list west $column_west_x east $column_east_x] {
    dict set relays $channel $side [add_trunk_buffer clock_${channel}_${side}_relay $trunk_cell $node $x $y]
    lappend nodes [list [dict get $relays $channel $side] $x $y 300.0]
  }
}

# Route the trunk at double width and spacing, up to the taps, whose nets the tree builder takes over
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Sort the sinks by region: the strip beside them, else the channel half, north or south of the middle.
# Clock gates are left for the trunk nodes.
set regions [dict create]
set gates {}
foreach iterm $sinks {
  if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set channel [expr {$y >= $middle_y ? "channel_1" : "channel_2"}]
  if {$x < $west_edge} {
    set part west_strip
  } elseif {$x > $east_edge} {
    set part east_strip
  } elseif {$x < $gap_x} {
    set part west
  } else {
    set part east
  }
  dict lappend regions [list $channel $part] $iterm
}

# Give each region with sinks a tap on the channel's line, fed from the channel node or, in a strip, the relay
set taps {}
dict for {region iterms} $regions {
  lassign $region channel part
  set y [expr {$channel eq "channel_1" ? $channel_1_y : $channel_2_y}]
  set x [dict get [list west $column_west_x east $column_east_x west_strip $west_x east_strip $east_x] $part]
  if {$part in {west east}} {
    set feed [dict get $channel_nodes $channel]
  } else {
    set feed [dict get $relays $channel [string map {_strip {}} $part]]
  }
  set tap [add_trunk_buffer clock_${channel}_${part} $tap_cell $feed $x $y]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  lappend taps $tap
  puts [format "clock trunk: tap %s at (%.0f, %.0f) with %d sinks" [$tap getName] $x $y [llength $iterms]]
}

# Move each clock gate to the centre of its registers' bounding box, which keeps its farthest register
# nearest, and feed it from the nearest trunk node with room under Liberty's fanout limit of 8, counting a
# node behind the channel node as 300 um farther
set max_fanout 8
foreach gate $gates {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
  # Move a gate that would land on an SRAM or its halo into the column gap
  foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $macro_halo && $x < $x1 + $macro_halo && $y > $y0 - $macro_halo && $y < $y1 + $macro_halo} {
      set x $gap_x
    }
  }
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set ranked [lmap node $nodes {
    lassign $node net node_x node_y penalty
    list [expr {abs($node_x - $x) + abs($node_y - $y) + $penalty}] $net
  }]
  set net ""
  foreach choice [lsort -real -index 0 $ranked] {
    if {[llength [[lindex $choice 1] getITerms]] <= $max_fanout} {
      set net [lindex $choice 1]
      break
    }
  }
  if {$net eq ""} {
    error "clock trunk: no trunk node has room for [$gate getName]"
  }
  [$gate findITerm CLK] connect $net
  puts [format "clock trunk: gate %s at (%.0f, %.0f) on %s" [$gate getName] $x $y [$net getName]]
}

# Build trees below the taps and below every clock gate
set tree_nets [lmap tap $taps {$tap getName}]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend tree_options -clk_nets $tree_nets

# Clock pins below a net of the tree, through the buffers and inverters of the tree
proc tree_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pins {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend pins {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

# Delay the early trees to the latest one, a buffer at the root of each at a time, since the tree builder
# balances each tree on its own
proc balance_trees {tree_nets cell rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set latest {}
    foreach name $tree_nets {
      set arrivals [lmap pin [tree_sinks [$block findNet $name]] {
        get_property [get_pins $pin] arrival_max_rise
      }]
      dict set latest $name [tcl::mathfunc::max {*}$arrivals]
    }
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    set early [dict filter $latest script {name arrival} {expr {$arrival < $target - 0.1}}]
    puts [format "clock trunk: round %d, latest %.3f ns, %d trees earlier by over 0.1 ns" $round $target \
      [dict size $early]]
    if {$round == 0} {
      dict for {name arrival} $latest {
        puts [format "clock trunk: tree %s latest %.3f ns" $name $arrival]
      }
    }
    if {![dict size $early]} {
      return
    }
    dict for {name arrival} $early {
      insert_buffer -net $name -buffer_cell $cell -buffer_name clock_balance -net_name clock_balance
    }
  }
}
