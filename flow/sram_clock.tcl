# SRAM clock pins on the register tree

# Give each SRAM a leaf buffer of its own beside its clock pins, driven by the parent net of the nearest leaf
# buffer of the ungated register tree, so that the SRAM is clocked at the same depth as the registers around it

# Trace a buffer up to the clock port; a buffer behind a clock gate or another cell is on a gated branch
proc on_ungated_tree {inst} {
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq "clk"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

# Find the leaf buffers of the ungated tree
set leaf_buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  # Leave out the trunk's own buffers: a tap that drives its few registers itself has a trunk node above it,
  # whose net is far earlier than the leaves
  set input [[$inst findITerm A] getNet]
  if {[info exists ::trunk_nets] && [$net getName] in $::trunk_nets} {
    continue
  }
  if {$flops > 0 && $input ne "NULL" && [on_ungated_tree $inst]} {
    lappend leaf_buffers $inst
  }
}
puts "SRAM clock: [llength $leaf_buffers] leaf buffers on the ungated register tree"

# Clock an SRAM earlier than the registers of its lane by sram_clock_advance at the slow corner, so that its input
# hold needs less padding, from the net of the ungated tree near it whose arrival suits best and that has room for
# one more load. A buffer stage is taken as sram_clock_stage.
if {$sram_clock_advance > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set lane_arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^lane_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> lane] &&
        [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict lappend lane_arrivals $lane [get_property [get_pins [[$inst findITerm CLK] getName]] arrival_max_rise]
    }
  }
  set early_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8 || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![on_ungated_tree $inst] ||
        ([info exists ::trunk_nets] && [$net getName] in $::trunk_nets)} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend early_nets [list $net $x $y [get_property [get_pins [[$inst findITerm X] getName]] arrival_max_rise]]
  }
  puts "SRAM clock: [llength $early_nets] nets of the ungated tree with room, to clock the SRAMs early"
}
proc early_net {name pin_x pin_y fallback} {
  regexp {lane_bank\\?\[(\d+)\\?\]} $name -> lane
  set arrivals [dict get $::lane_arrivals $lane]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean - $::sram_clock_advance - $::sram_clock_stage}]
  set best {}
  foreach candidate $::early_nets {
    lassign $candidate net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    if {$distance > $::sram_clock_reach || [llength [$net getITerms]] > 8} {
      continue
    }
    set miss [expr {abs($arrival - $target)}]
    if {$best eq {} || $miss < [lindex $best 0] - 1e-6} {
      set best [list $miss $net $arrival $distance]
    }
  }
  if {$best eq {}} {
    puts "SRAM clock: $name has no early net within $::sram_clock_reach um, parent net kept"
    return $fallback
  }
  lassign $best miss net arrival distance
  puts [format "SRAM clock: %s lane registers at %.3f ns, early net %s at %.3f ns, %.0f um away" $name $mean \
    [$net getName] $arrival $distance]
  return $net
}

set pins_by_sram [dict create]
foreach iterm $sram_clock_pins {
  dict lappend pins_by_sram [[$iterm getInst] getName] $iterm
}

# Prefer a parent net with room for one more load within 200 um, then a leaf net within 200 um with room for
# the four clock pins, then the nearest parent net and last the nearest leaf net at any distance
set near 200.0
set count 0
dict for {name iterms} $pins_by_sram {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set parents {}
  set leaves {}
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {[llength [[[$leaf findITerm A] getNet] getITerms]] <= 8} {
      lappend parents [list $distance $leaf]
    }
    if {[llength [[[$leaf findITerm X] getNet] getITerms]] <= 9 - [llength $iterms]} {
      lappend leaves [list $distance $leaf]
    }
  }
  set parents [lsort -real -index 0 $parents]
  set leaves [lsort -real -index 0 $leaves]
  if {[llength $parents] && [lindex $parents 0 0] <= $near} {
    set choice parent
  } elseif {[llength $leaves] && [lindex $leaves 0 0] <= $near} {
    set choice leaf
  } elseif {[llength $parents]} {
    set choice parent
  } elseif {[llength $leaves]} {
    set choice leaf
  } else {
    error "no place on the ungated register tree for the clock pins of $name"
  }
  if {$choice eq "leaf"} {
    lassign [lindex $leaves 0] distance leaf
    set net [[$leaf findITerm X] getNet]
    foreach iterm $iterms {
      $iterm connect $net
    }
    puts [format "SRAM clock: %s on leaf net %s, %.0f um away" $name [$net getName] $distance]
    continue
  }
  lassign [lindex $parents 0] distance leaf
  set parent [[$leaf findITerm A] getNet]
  set master [$leaf getMaster]
  if {$sram_clock_advance > 0} {
    set parent [early_net $name $pin_x $pin_y $parent]
  }
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # Stand the buffer off the pin edge, outside the SRAM and its halo
  set sram_box [[[lindex $iterms 0] getInst] getBBox]
  set standoff [expr {round(($macro_halo + 2.0) * $dbu)}]
  if {abs($pin_y - [$sram_box yMin]) < abs($pin_y - [$sram_box yMax])} {
    set buffer_y [expr {[$sram_box yMin] - $standoff}]
  } else {
    set buffer_y [expr {[$sram_box yMax] + $standoff}]
  }
  $buffer setLocation [expr {int($pin_x)}] $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s on %s, parent net %s of %s, %.0f um away" $name [$master getName] \
    [$parent getName] [$leaf getName] $distance]
  incr count
}
