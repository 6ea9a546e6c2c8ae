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
proc snap_x_down {x} {
  set sites [expr {floor(($x - $::core_x0) / $::site_width + 1e-6)}]
  return [expr {$::core_x0 + $sites * $::site_width}]
}
proc snap_y_down {y} {
  set rows [expr {floor(($y - $::core_y0) / $::row_height + 1e-6)}]
  return [expr {$::core_y0 + $rows * $::row_height}]
}

if {$bank_topology ni {columns rows}} {
  error "bank_topology is $bank_topology, expected columns or rows"
}
if {$bank_topology eq "rows"} {
  # Stand four banks in a row along each of the north and south edges. The north row has its pins down and the
  # south row, mirrored, its pins up, each facing the channel that holds its lanes, with the centre band between
  # the two channels. The gap between the two middle banks of a row is wider than the others and takes the BIST
  # pins, and a passage under the south row takes the wires of the corner pins.
  set middle_x [expr {($core_x0 + $core_x1) / 2}]
  set row_x [list [snap_x_down [expr {$core_x0 + $outer_passage + $site_width - 1e-6}]] \
    [snap_x_down [expr {$middle_x - $centre_gap / 2 - $sram_width}]] \
    [snap_x_down [expr {$middle_x + $centre_gap / 2 + $site_width - 1e-6}]] \
    [snap_x_down [expr {$core_x1 - $outer_passage - $sram_width}]]]
  set gaps {}
  foreach west [lrange $row_x 0 end-1] east [lrange $row_x 1 end] {
    lappend gaps [expr {$east - $west - $sram_width}]
  }
  if {[tcl::mathfunc::min {*}$gaps] < 2 * $macro_halo} {
    error [format "gaps of %s um between the banks of a row, under two halos" [join $gaps ", "]]
  }

  # Put the north row at the top with its pin edge just under a line of the global-routing grid, and the
  # south row above its passage with its pin edge just over one, so that the gcells that hold the pins lie
  # almost wholly outside the banks
  set north_y [snap_y_down [expr {$core_y1 - $sram_height}]]
  while {fmod($north_y, $route_gcell) < $route_gcell - $bank_edge_gcell_share * $route_gcell - 1e-6} {
    set north_y [expr {$north_y - $row_height}]
  }
  set south_y [snap_y_down [expr {$core_y0 + $south_passage + $row_height - 1e-6}]]
  while {fmod($south_y + $sram_height, $route_gcell) > $bank_edge_gcell_share * $route_gcell + 1e-6} {
    set south_y [expr {$south_y + $row_height}]
  }
  set centre [expr {$north_y - $south_y - $sram_height - 2 * $macro_halo}]

  puts "SRAM placement"
  puts [format "  rows at y %.2f and %.2f, banks at x %s, gaps of %s um" $north_y $south_y \
    [join [lmap x $row_x {format %.2f $x}] ", "] [join [lmap gap $gaps {format %.2f $gap}] ", "]]
  puts [format "  south passage %.2f um, %.2f um between the rows' halos" [expr {$south_y - $core_y0}] $centre]

  # Place lanes 0 to 3 in the north row and 4 to 7 in the south, west to east
  dict for {lane inst} $banks {
    set x [lindex $row_x [expr {$lane % 4}]]
    if {$lane < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  bank %d %-28s %s at (%.2f, %.2f)" $lane [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]]]
  }

  # Keep cells out of the passages, which are for routing only: beside the banks of each row, out to the core
  # edges and over the halos, and under the south row
  proc passage {x0 y0 x1 y1} {
    odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  }
  foreach y0 [list [expr {$north_y - $macro_halo}] $core_y0] \
    y1 [list $core_y1 [expr {$south_y + $sram_height + $macro_halo}]] {
    set edges [concat $core_x0 [concat {*}[lmap x $row_x {list $x [expr {$x + $sram_width}]}]] $core_x1]
    foreach {x0 x1} $edges {
      passage $x0 $y0 $x1 $y1
    }
  }
  passage $core_x0 $core_y0 $core_x1 $south_y
} else {
  # Stand the banks in a column near each side edge, so that no row of SRAMs lies across the core.
  # Each column has four bands, and each bank sits at the top of its band with its pins down, above the
  # channel that holds its lane. A passage between the column and the edge carries the wires between the
  # column's lanes on the outer side.
  set column_x [list [snap_x_down [expr {$core_x0 + $outer_passage}]] \
    [snap_x_down [expr {$core_x1 - $outer_passage - $sram_width}]]]
  # Move each column outward by whole sites until its inner edge covers at most a share of the gcell that it
  # cuts, so that the gcells along the inner passages keep their capacity
  set west_x [lindex $column_x 0]
  while {fmod($west_x + $sram_width, $route_gcell) > $bank_edge_gcell_share * $route_gcell + 1e-6} {
    set west_x [expr {$west_x - $site_width}]
  }
  set east_x [lindex $column_x 1]
  while {fmod($route_gcell - fmod($east_x, $route_gcell), $route_gcell) > $bank_edge_gcell_share * $route_gcell + 1e-6} {
    set east_x [expr {$east_x + $site_width}]
  }
  set column_x [list $west_x $east_x]
  set band [expr {($core_y1 - $core_y0) / $bands_per_column}]
  set channel [expr {$band - $sram_height - 2 * $macro_halo}]
  if {$channel < $lane_channel} {
    error [format "lane channels of %.1f um are under %.1f um" $channel $lane_channel]
  }
  set centre [expr {[lindex $column_x 1] - [lindex $column_x 0] - $sram_width - 2 * $inner_passage}]
  if {$centre < $centre_strip} {
    error [format "centre strip of %.1f um is under %.1f um" $centre $centre_strip]
  }

  puts "SRAM placement"
  puts [format "  columns at x %.2f and %.2f, outer passages of %.2f um, centre strip %.2f um" \
    {*}$column_x [expr {[lindex $column_x 0] - $core_x0}] $centre]
  puts [format "  bands of %.2f um, lane channels of %.2f um inside the halos" $band $channel]

  # Place lanes 0 to 3 in the west column and 4 to 7 in the east, north to south
  dict for {lane inst} $banks {
    set x [lindex $column_x [expr {$lane / $bands_per_column}]]
    set band_index [expr {$lane % $bands_per_column}]
    set y [snap_y_down [expr {$core_y1 - $band_index * $band - $sram_height}]]
    # Lower the bank by whole rows until its pin edge lies just under a line of the global-routing grid, so
    # that the gcells that hold its pins lie almost wholly below it and keep their capacity for the pins' wires
    while {fmod($y, $route_gcell) < $route_gcell - $bank_edge_gcell_share * $route_gcell - 1e-6} {
      set y [expr {$y - $row_height}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "  bank %d %-28s R0 at (%.2f, %.2f)" $lane [$inst getName] [um [$box xMin]] [um [$box yMin]]]
  }

  # Keep cells out of the passages, which are for routing only
  proc passage {x0 y0 x1 y1} {
    odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  }
  passage $core_x0 $core_y0 [lindex $column_x 0] $core_y1
  passage [expr {[lindex $column_x 1] + $sram_width}] $core_y0 $core_x1 $core_y1

  # Keep a passage free along the inner side of each column too, where the wires between the lanes of one
  # column pass the banks and cross the channels' outgoing wires
  set west_inner [expr {[lindex $column_x 0] + $sram_width}]
  set east_inner [lindex $column_x 1]
  passage $west_inner $core_y0 [expr {$west_inner + $inner_passage}] $core_y1
  passage [expr {$east_inner - $inner_passage}] $core_y0 $east_inner $core_y1
}

# Cut the rows under the banks and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $pnr_dir/macros.odb
finish_step macros
