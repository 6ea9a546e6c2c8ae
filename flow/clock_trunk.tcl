# Clock trunk

# With the banks in columns, the trunk runs from the clk pin east along the south channel to the centre strip and
# north up the strip to the middle of the core. From there a node on the strip's centre line at each band's
# channel level feeds the taps of that band: one in each lane channel and one in each half of the strip.
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the two SRAM columns and the lane channels below the banks
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    set box [$inst getBBox]
    lappend sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }]
  }
}
if {$bank_topology eq "rows"} {
  # With the banks in rows, the trunk runs from the clk pin up the west outer passage to the middle of the
  # centre band and east along it to the centre line. Nodes on the centre line at the level of the north lanes,
  # the centre band and the south lanes feed a tap under or over each bank's slot at their level.
  set west_outer [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
  set north_bottom [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 1}]]
  set south_top [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 3}]]
  set middle_y [expr {($north_bottom + $south_top) / 2}]
  set channel_ys [list [expr {($north_bottom - $macro_halo + $middle_y) / 2}] $middle_y \
    [expr {($south_top + $macro_halo + $middle_y) / 2}]]
  set centre_x [expr {($core_x0 + $core_x1) / 2}]
  set slot_xs [lsort -unique -real [lmap box $sram_boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
  puts [format "clock trunk: centre line at x %.1f, middle at y %.1f, levels at y %s, slots at x %s" $centre_x \
    $middle_y [join [lmap y $channel_ys {format %.1f $y}] ", "] [join [lmap x $slot_xs {format %.1f $x}] ", "]]
} else {
  set west_outer [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
  set east_outer [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]]
  set west_inner [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 2}]]
  set east_inner [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 0}]]
  if {$west_inner >= $east_inner} {
    error "clock trunk: expected two SRAM columns"
  }
  set bank_bottoms [lsort -decreasing -unique -real [lmap box $sram_boxes {lindex $box 1}]]
  set bank_tops [lsort -decreasing -unique -real [lmap box $sram_boxes {lindex $box 3}]]
  if {[llength $bank_bottoms] != $bands_per_column} {
    error "clock trunk: expected $bands_per_column bank levels, found [llength $bank_bottoms]"
  }
  set channel_ys {}
  foreach bottom $bank_bottoms top [concat [lrange $bank_tops 1 end] $core_y0] {
    lappend channel_ys [expr {($bottom + $top) / 2}]
  }
  set centre_x [expr {($west_inner + $east_inner) / 2}]
  set middle_y [expr {($core_y0 + $core_y1) / 2}]
  set west_x [expr {($west_outer + $west_inner) / 2}]
  set east_x [expr {($east_outer + $east_inner) / 2}]
  set strip_west_x [expr {($west_inner + $centre_x) / 2}]
  set strip_east_x [expr {($centre_x + $east_inner) / 2}]
  puts [format "clock trunk: centre line at x %.1f, middle at y %.1f, channels at y %s" $centre_x $middle_y \
    [join [lmap y $channel_ys {format %.1f $y}] ", "]]
}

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

# Clock gates of whole units are fed from the trunk nodes. A register gate is a sink of its region's tap, in place
# of a leaf buffer, and gets a tree of its own below it.
proc trunk_gate {inst} {
  foreach pattern $::trunk_gate_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Split the registers of a gate into groups of at most a leaf's size, by halving the group across its longer side
proc leaf_groups {iterms size} {
  set count [llength $iterms]
  if {$count <= $size} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups [expr {int(ceil(double($count) / $size))}]
  set first [expr {int(round($count * ceil($groups / 2.0) / $groups))}]
  set iterms [lmap point $sorted {lindex $point 0}]
  return [concat [leaf_groups [lrange $iterms 0 $first-1] $size] [leaf_groups [lrange $iterms $first end] $size]]
}

# Give each group its own copy of the gate at the group's centre, so that every register gate drives a leaf net
# as a leaf buffer would, and its registers need no tree below it
proc place_at_centre {inst iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  $inst setPlacementStatus PLACED
}

if {$gate_leaf_size > 0} {
  set split_gates 0
  set gate_copies 0
  set leaf_buffers 0
  foreach iterm [[$block findNet clk] getITerms] {
    set gate [$iterm getInst]
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]] || [trunk_gate $gate]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set groups [leaf_groups $loads $gate_leaf_size]
    set leaves [list [list $gate [lindex $groups 0]]]
    if {[llength $groups] > 1} {
      incr split_gates
    }
    set number 0
    foreach group [lrange $groups 1 end] {
      incr number
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf_$number"]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_leaf_$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        $load disconnect
        $load connect $net
      }
      lappend leaves [list $copy $group]
      incr gate_copies
    }

    # The gate's drive of one is too weak for eight clock pins spread over the placed group, so a buffer beside
    # it drives them. The buffer switches only while the gate is open.
    foreach leaf $leaves {
      lassign $leaf inst group
      place_at_centre $inst $group
      if {$gate_leaf_buffer eq ""} {
        continue
      }
      set gated [[$inst findITerm GCLK] getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_leaf_buffer] "[$inst getName]_drive"]
      set net [odb::dbNet_create $block "[$gated getName]_drive"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $gated
      [$buffer findITerm X] connect $net
      foreach load $group {
        $load disconnect
        $load connect $net
      }
      place_at_centre $buffer $group
      incr leaf_buffers
    }
  }
  puts "clock trunk: $split_gates register gates split into leaf groups of at most $gate_leaf_size, $gate_copies copies added, $leaf_buffers leaf buffers"
}

# Take the sinks off the clock port before the trunk joins it
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

set pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
set pin_y [expr {[$pin_box yMax] / double($dbu)}]
set start_x [expr {$west_outer + 5.0}]
if {$bank_topology eq "rows"} {
  # Stand the first buffer just east of the outer passage and over the south row's halo, since the bank
  # stands between the pin and the centre band, then run up the passage and along the middle of the band
  set start_y [expr {$south_top + $macro_halo + 5.0}]
  set net [add_trunk_buffer clock_trunk_pin $trunk_cell $clock_net $start_x $start_y]
  set legs [list [list $start_x $start_y $start_x $middle_y] [list $start_x $middle_y $centre_x $middle_y]]
} else {
  # Stand the first buffer just east of the outer passage, level with the pin, so that the port's weak driver
  # does not carry the first leg, then run along the south channel and up the centre line
  set south_y [lindex $channel_ys end]
  set net [add_trunk_buffer clock_trunk_pin $trunk_cell $clock_net $start_x [expr {$pin_y + 15.0}]]
  set legs [list [list $start_x $south_y $centre_x $south_y] [list $centre_x $south_y $centre_x $middle_y]]
}

# Run along the legs with a buffer about every 650 um, because on the upper layers a few long legs are faster
# than many short ones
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

# Branch from the middle to a node on the centre line at each band's channel level. The southern band's node is
# fed from the middle too, although the trunk passes it, because the earlier arrival there took more balancing
# than the tree stage adds and raised the skew from 0.26 to 0.55 ns.
set nodes {}
set band_nodes {}
set band 0
foreach y $channel_ys {
  set node [add_trunk_buffer clock_band_${band}_node $trunk_cell $middle_net $centre_x $y]
  lappend band_nodes $node
  lappend nodes [list $node $centre_x $y 0.0]
  # Add nodes beside it where the clock gates outnumber a node's fanout
  for {set extra 1} {$extra < $trunk_nodes_per_band} {incr extra} {
    set node [add_trunk_buffer clock_band_${band}_node_$extra $trunk_cell $middle_net $centre_x $y]
    lappend nodes [list $node $centre_x $y 0.0]
  }
  incr band
}

# Route the trunk at double width and spacing, up to the taps, whose nets the tree builder takes over
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Sort the sinks by band and by part: the west or east lane channel, or a half of the centre strip.
# Unit clock gates are left for the trunk nodes.
set regions [dict create]
set gates {}
set register_gates {}
foreach iterm $sinks {
  if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
    if {[trunk_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
      continue
    }
    lappend register_gates [$iterm getInst]
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set band 0
  for {set index 1} {$index < [llength $channel_ys]} {incr index} {
    if {abs($y - [lindex $channel_ys $index]) < abs($y - [lindex $channel_ys $band])} {
      set band $index
    }
  }
  if {$bank_topology eq "rows"} {
    set part 0
    for {set index 1} {$index < [llength $slot_xs]} {incr index} {
      if {abs($x - [lindex $slot_xs $index]) < abs($x - [lindex $slot_xs $part])} {
        set part $index
      }
    }
    set part slot_$part
  } elseif {$x < $west_inner} {
    set part west
  } elseif {$x > $east_inner} {
    set part east
  } elseif {$x < $centre_x} {
    set part strip_west
  } else {
    set part strip_east
  }
  dict lappend regions [list $band $part] $iterm
}

# Give each region with sinks a tap on its channel's line, fed from its band's node
set taps {}
dict for {region iterms} $regions {
  lassign $region band part
  set y [lindex $channel_ys $band]
  if {$bank_topology eq "rows"} {
    set x [lindex $slot_xs [string range $part 5 end]]
  } else {
    set x [dict get [list west $west_x east $east_x strip_west $strip_west_x strip_east $strip_east_x] $part]
  }
  set tap [add_trunk_buffer clock_band_${band}_${part} $tap_cell [lindex $band_nodes $band] $x $y]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  lappend taps $tap
  puts [format "clock trunk: tap %s at (%.0f, %.0f) with %d sinks" [$tap getName] $x $y [llength $iterms]]
}

# Move each clock gate to the centre of its registers' bounding box, which keeps its farthest register
# nearest, and feed it from the nearest band node with room under Liberty's fanout limit of 8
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
  # Move a gate that would land on an SRAM or its halo to the channel on the bank's pin side
  foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $macro_halo && $x < $x1 + $macro_halo && $y > $y0 - $macro_halo && $y < $y1 + $macro_halo} {
      if {$bank_topology eq "rows" && $y1 < $middle_y} {
        set y [expr {$y1 + $macro_halo + 5.0}]
      } else {
        set y [expr {$y0 - $macro_halo - 5.0}]
      }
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

# Build trees below the taps and below every unit clock gate. A register gate's net gets a tree where its
# registers are more than a leaf net may drive.
set tree_nets [lmap tap $taps {$tap getName}]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set register_gate_nets {}
foreach gate $register_gates {
  set net [[$gate findITerm GCLK] getNet]
  if {[llength [$net getITerms]] - 1 > $max_fanout} {
    lappend register_gate_nets [$net getName]
  }
}
if {[llength $register_gates]} {
  puts "clock trunk: [llength $register_gates] register gates on the taps, [llength $register_gate_nets] with trees below"
}
lappend tree_options -clk_nets [concat $tree_nets $register_gate_nets]

# Clock pins below a net of the tree, through the buffers and inverters of the tree and the register gates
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
    } elseif {[string match sg13g2_slgcp_* $master] && ![trunk_gate $inst]} {
      lappend pins {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

# Put a buffer in front of the clock input of a tree's root (a tap or a clock gate), next to it, so that the root
# keeps its own loads and no buffer takes over a fanout beyond Liberty's limit
set balance_count 0
proc delay_tree_root {net cell} {
  set block [ord::get_db_block]
  set root [[$net getFirstOutput] getInst]
  set input [$root findITerm [expr {[string match sg13g2_slgcp_* [[$root getMaster] getName]] ? "CLK" : "A"}]]
  set feed [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_balance_$::balance_count]
  set delayed [odb::dbNet_create $block clock_balance_${::balance_count}_net]
  $delayed setSigType CLOCK
  incr ::balance_count
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $delayed
  $input disconnect
  $input connect $delayed
  lassign [$root getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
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
      delay_tree_root [$block findNet $name] $cell
    }
  }
}
