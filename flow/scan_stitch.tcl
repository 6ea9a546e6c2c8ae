# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_buffer [$db findMaster $scan_buffer]

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

# Order them in a serpentine of horizontal stripes from the south edge up
set core [$block getCoreArea]
set stripes [expr {4 * $scan_chains}]
set stripe_height [expr {double([$core dy]) / $stripes}]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set stripe [expr {min($stripes - 1, int(($y - [$core yMin]) / $stripe_height))}]
  set along [expr {$stripe % 2 ? -$x : $x}]
  lappend keyed [list $stripe $along $inst]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}

# Cut the order into chains whose lengths differ by one at most
proc is_synchronizer {inst} {
  return [string match {u_reset_sync[./]*} [$inst getName]]
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $ordered $first $last]
  # Keep the reset synchronizer's flops off the chain end, where they would drive scan_out.
  set end [expr {[llength $members] - 1}]
  while {[is_synchronizer [lindex $members $end]]} {
    incr end -1
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
  lappend chains $members
}

proc scan_buffer {name x y} {
  set buffer [odb::dbInst_create $::block $::chain_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}
proc near_port {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 5000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 5000, [$box yMin]))}]
  return [list $x $y]
}

# Wire each chain from its scan_in buffer through its flops to its scan_out buffer
set dead {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }

  lassign [near_port $in_port] x y
  set buffer [scan_buffer "scan_in_buffer_$chain" $x $y]
  [$buffer findITerm A] connect [$in_port getNet]
  set link [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$buffer findITerm X] connect $link
  foreach inst $members {
    [$inst findITerm SCD] connect $link
    set link [q_net $inst]
  }

  # Take the port's net from its constant driver and drive it from the chain's last flop.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dead [[$iterm getInst] getName]
      $iterm disconnect
    }
  }
  lassign [near_port $out_port] x y
  set buffer [scan_buffer "scan_out_buffer_$chain" $x $y]
  [$buffer findITerm A] connect $link
  [$buffer findITerm X] connect $out_net
}

# Remove the tie cells and buffers that drove the scan outputs and now drive nothing
while {[llength $dead] > 0} {
  set inst [$block findInst [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      $iterm disconnect
      if {$driver ne "NULL"} {
        lappend dead [[$driver getInst] getName]
      }
    } else {
      $iterm disconnect
      if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

# Report the chains and write their order
set report [open $pnr_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  puts [format "scan stitch: chain %d, %d flops, from %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  foreach inst $members {
    puts $report "$chain [$inst getName]"
  }
}
close $report
