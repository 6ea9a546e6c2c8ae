# Bank read capture at the SRAM output pins

# Stand each capture flop at its SRAM output pin, just outside the macro's halo, and each capture clock gate in
# the middle of its port's flops. The legalizer then settles them in the nearest free sites, and the wire from the
# pin to the flop stays a few microns long, since the SRAM's clock-to-output leaves little of the cycle for it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step [$site getHeight]
set halo [expr {round($macro_halo * $dbu)}]
# Keep the flops off the gcells at the macro's corners, which the macro covers in part both ways and where the
# wires that turn around the corner already take every vertical track
set clearance [expr {round(2 * $route_gcell * $dbu)}]

proc snap_to_sites {x} {
  set origin [[ord::get_db_block] getCoreArea]
  return [expr {[$origin xMin] + (($x - [$origin xMin]) / $::site_step) * $::site_step}]
}
proc snap_to_rows {y} {
  set origin [[ord::get_db_block] getCoreArea]
  return [expr {[$origin yMin] + (($y - [$origin yMin]) / $::row_step) * $::row_step}]
}

# Find the row just outside the halo on the pin edge of a macro, and the side the cells face
proc pin_edge_row {sram pin_y} {
  set box [$sram getBBox]
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    return [snap_to_rows [expr {[$box yMin] - $::halo - $::row_step}]]
  }
  return [snap_to_rows [expr {[$box yMax] + $::halo + $::row_step - 1}]]
}

set moved_flops 0
set moved_gates 0
set port_places [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  # A two-port bank has a register for each port (lr_a_data, lr_b_data), a single-port bank one (lr_data)
  if {![regexp {^lane_bank\\?\[(\d+)\\?\]\.u_bank\.lr_(?:([ab])_)?data\\?\[(\d+)\\?\]} $name -> lane port bit]} {
    continue
  }
  set sram_pin [string toupper [expr {$port eq "" ? "a" : $port}]]_DOUT
  set sram [$block findInst "lane_bank\[$lane\].u_bank.u_sram"]
  if {$sram eq "NULL"} {
    error "capture at pins: no SRAM for $name"
  }
  set pin [$sram findITerm "$sram_pin\[$bit\]"]
  if {$pin eq "NULL"} {
    error "capture at pins: no $sram_pin\[$bit\] on lane $lane's SRAM"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "capture at pins: no location for $sram_pin\[$bit\] of lane $lane"
  }
  set width [[$inst getMaster] getWidth]
  set box [$sram getBBox]
  set x [expr {min(max($pin_x - $width / 2, [$box xMin] + $clearance), [$box xMax] - $clearance - $width)}]
  set x [snap_to_sites $x]
  set y [pin_edge_row $sram $pin_y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend port_places "$lane $port" [list $x $y]
  incr moved_flops
}

# Put each port's clock gate at the middle of its flops
dict for {key places} $port_places {
  lassign $key lane port
  set gate_name [expr {$port eq "" ? "u_capture_cg" : "u_${port}_capture_cg"}]
  set gate [$block findInst "lane_bank\[$lane\].u_bank.$gate_name.u_icg"]
  if {$gate eq "NULL"} {
    error "capture at pins: no capture clock gate for port $port of lane $lane"
  }
  set xs [lsort -integer [lmap place $places {lindex $place 0}]]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  $gate setLocation [snap_to_sites $x] [lindex $places 0 1]
  $gate setPlacementStatus PLACED
  incr moved_gates
}
# Expect a flop for every output pin of every SRAM, and a gate for every port
set sram_ports 0
set sram_outputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set term [[$iterm getMTerm] getName]
      if {[regexp {^[AB]_DOUT\[(\d+)\]$} $term -> bit]} {
        incr sram_outputs
        incr sram_ports [expr {$bit == 0}]
      }
    }
  }
}
if {$moved_flops != $sram_outputs || $moved_gates != $sram_ports} {
  error "capture at pins: moved $moved_flops flops and $moved_gates clock gates, expected $sram_outputs and $sram_ports"
}
puts "capture at pins: $moved_flops flops and $moved_gates clock gates stand at their SRAM output pins"
