# Power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl

read_db $pnr_dir/scan.odb

# Connect the cells and the SRAMs' array supply to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the TopMetal1 strap pairs as far as the pitch allows from the inner passages and the channel ends beside
# them, because a strap has a via stack down to every Metal1 rail below it, which takes tracks on Metal2 to Metal5
# where the wires of the columns turn and pass. The inner passages are the placement blockages off the core edges.
proc strap_offset {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set zones {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] > [$core xMin] && [$box xMax] < [$core xMax]} {
      lappend zones [list [expr {double([$box xMin] - [$core xMin]) / $dbu - $::strap_clearance}] \
        [expr {double([$box xMax] - [$core xMin]) / $dbu + $::strap_clearance}]]
    }
  }
  if {![llength $zones]} {
    error "power grid: no inner passage found"
  }
  set pair [expr {2 * $::strap_width_tm1 + $::strap_spacing_tm1}]
  set core_width [expr {double([$core dx]) / $dbu}]
  set best_offset 0.0
  set best_clearance -1e9
  for {set offset 0.0} {$offset < $::strap_pitch_tm1} {set offset [expr {$offset + 0.48}]} {
    set clearance 1e9
    for {set x $offset} {$x < $core_width} {set x [expr {$x + $::strap_pitch_tm1}]} {
      foreach zone $zones {
        lassign $zone x0 x1
        set gap [expr {max($x0 - ($x + $pair), $x - $x1)}]
        set clearance [expr {min($clearance, $gap)}]
      }
    }
    if {$clearance > $best_clearance} {
      set best_clearance $clearance
      set best_offset $offset
    }
  }
  if {$best_clearance < 0} {
    error "power grid: every strap offset puts a strap in an inner passage"
  }
  puts [format "power grid: TopMetal1 pairs at offset %.2f um, %.2f um clear of the inner passages" \
    $best_offset $best_clearance]
  return $best_offset
}

# Core grid: Metal1 rails under TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -spacing $strap_spacing_tm1 \
  -pitch $strap_pitch_tm1 -offset [strap_offset]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins, up to the TopMetal1 straps.
# Metal5 in the channels is left to the signals that run east and west.
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Stop on any supply shape or pin that the grid does not reach
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $pnr_dir/pdn_$net.rpt} message]} {
    error "power grid check of $net failed: $message"
  }
}

write_db $pnr_dir/pdn.odb
finish_step pdn
