# SRAM placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl

read_db $pnr_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Find the banks by their cell and lane index
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  if {![regexp {lane_bank\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "SRAM [$inst getName] belongs to no lane"
  }
  dict set banks $lane $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected the SRAMs of lanes 0 to 7, found lanes [lsort -integer [dict keys $banks]]"
}

# Read the core and the placement grid
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set sram [[dict get $banks 0] getMaster]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
proc snap_x {x} {
  set sites [expr {round(($x - $::core_x0) / $::site_width)}]
  return [expr {$::core_x0 + $sites * $::site_width}]
}
proc snap_y_down {y} {
  set rows [expr {floor(($y - $::core_y0) / $::row_height + 1e-6)}]
  return [expr {$::core_y0 + $rows * $::row_height}]
}

# Split the width into the west strip, two SRAM columns with a routing gap and the east strip;
# the strips share the spare width in the specification's proportion
set spare [expr {$core_x1 - $core_x0 - 2 * $sram_width - $column_gap}]
if {$spare < $west_strip + $east_strip} {
  error [format "strips of %.1f um in all are narrower than planned" $spare]
}
set column_x0 [snap_x [expr {$core_x0 + $spare * $west_strip / ($west_strip + $east_strip)}]]
set column_x1 [snap_x [expr {$column_x0 + $sram_width + $column_gap}]]
set gap [expr {$column_x1 - $column_x0 - $sram_width}]
set west_width [expr {$column_x0 - $core_x0}]
set east_width [expr {$core_x1 - $column_x1 - $sram_width}]

# Stack the rows, north to south: bank row, channel, two rows back to back, channel, bank row, south strip.
# The channels leave a row for each of the four snaps to the row grid.
set core_height [expr {$core_y1 - $core_y0}]
set channel [expr {($core_height - 4 * $sram_height - $back_gap - $south_strip - 4 * $row_height) / 2}]
set channel [expr {floor($channel / $row_height) * $row_height}]
set row_y1 [snap_y_down [expr {$core_y1 - $sram_height}]]
set row_y2 [snap_y_down [expr {$row_y1 - $channel - $sram_height}]]
set row_y3 [snap_y_down [expr {$row_y2 - $back_gap - $sram_height}]]
set row_y4 [snap_y_down [expr {$row_y3 - $channel - $sram_height}]]
set channel_1 [expr {$row_y1 - $row_y2 - $sram_height}]
set channel_2 [expr {$row_y3 - $row_y4 - $sram_height}]
set south [expr {$row_y4 - $core_y0}]
if {$south < $south_strip} {
  error [format "south strip of %.1f um is under %.1f um" $south $south_strip]
}

puts "SRAM placement"
puts [format "  west strip %.2f um, columns at x %.2f and %.2f, gap %.2f um, east strip %.2f um" \
  $west_width $column_x0 $column_x1 $gap $east_width]
puts [format "  rows at y %.2f, %.2f, %.2f, %.2f" $row_y1 $row_y2 $row_y3 $row_y4]
puts [format "  channel 1 %.2f um, channel 2 %.2f um, south strip %.2f um" $channel_1 $channel_2 $south]

# Place each bank: rows 1 and 3 face their pins down (R0), rows 2 and 4 up (MX)
set row_y [list $row_y1 $row_y2 $row_y3 $row_y4]
set row_orient {R0 MX R0 MX}
dict for {lane inst} $banks {
  set band [expr {$lane / 2}]
  set x [expr {$lane % 2 ? $column_x1 : $column_x0}]
  set y [lindex $row_y $band]
  set orient [lindex $row_orient $band]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  bank %d %-28s %s at (%.2f, %.2f)" $lane [$inst getName] $orient \
    [um [$box xMin]] [um [$box yMin]]]
}

# Cut the rows under the banks and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep logic out of the column gap beside the bank rows
proc column_gap_blockage {y0 y1} {
  set x0 [expr {$::column_x0 + $::sram_width}]
  set blockage [odb::dbBlockage_create $::block \
    [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($::column_x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
  $blockage setSoft
}
column_gap_blockage [expr {$row_y1 - $macro_halo}] $core_y1
column_gap_blockage [expr {$row_y3 - $macro_halo}] [expr {$row_y2 + $sram_height + $macro_halo}]
column_gap_blockage [expr {$row_y4 - $macro_halo}] [expr {$row_y4 + $sram_height + $macro_halo}]

write_db $pnr_dir/macros.odb
finish_step macros
