# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step [$site getHeight]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the block already holds spare cells, [$inst getName] among them"
  }
}
proc snap_up {x} {
  return [expr {$::origin_x + (($x - $::origin_x + $::site_step - 1) / $::site_step) * $::site_step}]
}
proc snap_down {x} {
  return [expr {$::origin_x + (($x - $::origin_x) / $::site_step) * $::site_step}]
}

# Find the banks and the x spans of the two columns and of the centre strip between them
set bank_boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {lane_bank\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set box [$inst getBBox]
    dict set bank_boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $bank_boxes] != 8} {
  error "spares: expected 8 banks, found [dict size $bank_boxes]"
}
if {$bank_topology eq "rows"} {
  # Name the unit area that holds the point: a lane's region beside its bank, or the centre band
  set centre_unit "centre band"
  if {![info exists ::lane_region_boxes] || [dict size $::lane_region_boxes] != 8} {
    error "spares: the lane regions of the placement are not known"
  }
  set lane_boxes $::lane_region_boxes
  set unit_edges {}
  dict for {lane box} $lane_boxes {
    lappend unit_edges [lindex $box 0] [lindex $box 2]
  }
  set unit_edges [lsort -integer -unique $unit_edges]
  proc unit_at {x y} {
    dict for {lane box} $::lane_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y < $y1} {
        return "lane $lane channel"
      }
    }
    return $::centre_unit
  }
} else {
  set west_x1 0
  set east_x0 [$core xMax]
  dict for {lane box} $bank_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 < ($origin_x + [$core xMax]) / 2} {
      set west_x1 [expr {max($west_x1, $x1)}]
    } else {
      set east_x0 [expr {min($east_x0, $x0)}]
    }
  }

  set centre_unit "centre strip"
  set unit_edges [list $west_x1 $east_x0]

  # Name the unit area that holds the point: the channel below a bank, or the centre strip
  proc unit_at {x y} {
    if {$x >= $::west_x1 && $x <= $::east_x0} {
      return "centre strip"
    }
    set above -1
    dict for {lane box} $::bank_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y0 >= $y && ($above < 0 || $y0 < [lindex [dict get $::bank_boxes $above] 1])} {
        set above $lane
      }
    }
    return [expr {$above < 0 ? "" : "lane $above channel"}]
  }
}

# Cut the rows into site runs outside the placement blockages, which are the passages
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_orients [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict set row_orients $y [$row getOrient]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blocked $blockages {
    lassign $blocked bx0 by0 bx1 by1
    if {$by1 <= $y || $by0 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span x0 x1
      if {$bx0 > $x0} {
        lappend cut [list $x0 [expr {min($x1, $bx0)}]]
      }
      if {$bx1 < $x1} {
        lappend cut [list [expr {max($x0, $bx1)}] $x1]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span x0 x1
    set x0 [snap_up $x0]
    set x1 [snap_down $x1]
    if {$x1 > $x0} {
      dict lappend row_spans $y [list $x0 $x1]
    }
  }
}

# Split the spans at the column edges and give each piece to its unit area
set unit_pieces [dict create]
set unit_area [dict create]
dict for {y spans} $row_spans {
  foreach span $spans {
    lassign $span x0 x1
    set pieces {}
    foreach edge $unit_edges {
      if {$edge > $x0 && $edge < $x1} {
        set edge [snap_down $edge]
        lappend pieces [list $x0 $edge]
        set x0 $edge
      }
    }
    lappend pieces [list $x0 $x1]
    foreach piece $pieces {
      lassign $piece x0 x1
      set unit [unit_at [expr {($x0 + $x1) / 2}] $y]
      if {$unit ne "" && $x1 > $x0} {
        dict lappend unit_pieces $unit [list $y $x0 $x1]
        dict lappend unit_area $unit [expr {double($x1 - $x0) * $row_step / $dbu / $dbu}]
      }
    }
  }
}
dict for {unit areas} $unit_area {
  dict set unit_area $unit [tcl::mathop::+ {*}$areas]
}
set placeable_area [tcl::mathop::+ {*}[dict values $unit_area]]

# Mark the sites that placed cells take
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {$origin_y + max(0, ([$box yMin] - $origin_y) / $row_step) * $row_step}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_step} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Keep the free runs of each unit area, by row
set free_runs [dict create]
dict for {unit pieces} $unit_pieces {
  foreach piece $pieces {
    lassign $piece y x0 x1
    set runs [expr {[dict exists $free_runs $unit $y] ? [dict get $free_runs $unit $y] : {}}]
    set used_spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set start $x0
    foreach used [lsort -integer -index 0 $used_spans] {
      lassign $used used_x0 used_x1
      if {$used_x1 <= $start || $used_x0 >= $x1} {
        continue
      }
      if {[snap_down $used_x0] > $start} {
        lappend runs [list $start [snap_down $used_x0]]
      }
      set start [expr {max($start, [snap_up $used_x1])}]
    }
    if {$start < $x1} {
      lappend runs [list $start $x1]
    }
    dict set free_runs $unit $y $runs
  }
}
unset taken

# Take the free run nearest to a point that holds the width, and return the cell's origin
proc take_room {unit x y width} {
  set rows [dict get $::free_runs $unit]
  set order [lsort -real -index 1 [lmap row [dict keys $rows] {
    list $row [expr {abs($row + $::row_step / 2 - $y)}]
  }]]
  set best {}
  set best_cost inf
  foreach entry $order {
    lassign $entry row row_distance
    if {$row_distance >= $best_cost} {
      break
    }
    set index 0
    foreach run [dict get $rows $row] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set left [expr {$::origin_x + round(double($x - $width / 2 - $::origin_x) / $::site_step) * $::site_step}]
        set left [expr {min(max($left, $x0), $x1 - $width)}]
        set cost [expr {abs($left + $width / 2 - $x) + $row_distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $index $left]
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best row index left
  lassign [lindex [dict get $rows $row] $index] x0 x1
  set rest {}
  if {$left > $x0} {
    lappend rest [list $x0 $left]
  }
  if {$left + $width < $x1} {
    lappend rest [list [expr {$left + $width}] $x1]
  }
  dict set ::free_runs $unit $row [lreplace [dict get $rows $row] $index $index {*}$rest]
  return [list $left $row]
}

# Lay a grid over each unit area, with about one cluster per square of the pitch. Where the settings fix the number
# of clusters (spare_clusters), it is shared out over the unit areas by their placeable area, largest remainders
# first, so that a smaller outline keeps the same spares.
set spare_pitch 150.0
set spare_count {}
if {[info exists ::spare_clusters] && $::spare_clusters > 0} {
  set shares {}
  foreach unit [lsort -dictionary [dict keys $unit_area]] {
    set exact [expr {double($::spare_clusters) * [dict get $unit_area $unit] / $placeable_area}]
    dict set spare_count $unit [expr {max(1, int(floor($exact)))}]
    lappend shares [list $unit [expr {$exact - floor($exact)}]]
  }
  set shares [lsort -real -decreasing -index 1 $shares]
  set left [expr {$::spare_clusters - [tcl::mathop::+ {*}[dict values $spare_count]]}]
  foreach share $shares {
    if {$left <= 0} {
      break
    }
    dict incr spare_count [lindex $share 0]
    incr left -1
  }
  if {$left != 0} {
    error "spares: $::spare_clusters clusters cannot be shared out over [dict size $unit_area] unit areas"
  }
}
set cluster_points {}
set units [lsort -dictionary [dict keys $unit_pieces]]
set units [concat [lsearch -all -inline -not -exact $units $centre_unit] [list $centre_unit]]
foreach unit $units {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach piece [dict get $unit_pieces $unit] {
    lassign $piece y px0 px1
    set x0 [expr {min($x0, $px0)}]
    set x1 [expr {max($x1, $px1)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y + $row_step)}]
  }
  set width [expr {double($x1 - $x0) / $dbu}]
  set height [expr {double($y1 - $y0) / $dbu}]
  if {$spare_count eq {}} {
    set count [expr {max(1, round([dict get $unit_area $unit] / $spare_pitch / $spare_pitch))}]
    set rows [expr {max(1, round(sqrt($count * $height / $width)))}]
    set columns [expr {max(1, round(double($count) / $rows))}]
    set last $columns
  } else {
    # A fixed number of clusters: whole rows of the grid, and the rest spread over a last row
    set count [dict get $spare_count $unit]
    set rows [expr {max(1, round(sqrt($count * $height / $width)))}]
    set columns [expr {int(ceil(double($count) / $rows))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set last [expr {$count - ($rows - 1) * $columns}]
  }
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set in_row [expr {$row == 0 ? $last : $columns}]
    for {set column 0} {$column < $in_row} {incr column} {
      lappend cluster_points [list $unit [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $in_row)}] \
        [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]]
    }
  }
  puts [format "spares: %-16s %9.0f um2 placeable, %.0f x %.0f um, %d x %d clusters" $unit \
    [dict get $unit_area $unit] $width $height $columns $rows]
}

# Cluster content, widest first, with the tie net of each pin. Each tie cell drives at most seven inputs, within
# the library's fanout limit of eight. Tie cells and tie nets have names of their own, since a parasitics reader
# took a net for the instance of the same name and left its loads unannotated.
set spare_content {
  flop  sg13g2_sdfrbpq_1 {CLK lo_a D lo_a SCD lo_a SCE lo_a RESET_B hi}
  mux2  sg13g2_mux2_1    {A0 lo_a A1 lo_a S lo_a}
  a21o  sg13g2_a21o_1    {A1 lo_b A2 lo_b B1 lo_b}
  buf   sg13g2_buf_2     {A lo_c}
  nand2 sg13g2_nand2_1   {A lo_b B lo_b}
  nor2  sg13g2_nor2_1    {A lo_b B lo_b}
  tielo_a sg13g2_tielo   {L_LO lo_a}
  tielo_b sg13g2_tielo   {L_LO lo_b}
  tielo_c sg13g2_tielo   {L_LO lo_c}
  tiehi   sg13g2_tiehi   {L_HI hi}
  inv_a sg13g2_inv_1     {A lo_c}
  inv_b sg13g2_inv_1     {A lo_c}
}
foreach {function cell ties} $spare_content {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spares: cell $cell is not in the library"
  }
}

# Place each cluster's cells in the free sites nearest its grid point, then make and tie them
set cluster 0
set spare_cells 0
set skipped 0
foreach point $cluster_points {
  lassign $point unit x y
  set prefix [format spare_%03d $cluster]
  set places [dict create]
  foreach {function cell ties} $spare_content {
    set room [take_room $unit $x $y [[$db findMaster $cell] getWidth]]
    if {$room eq {}} {
      puts "spares: no room for ${prefix}_$function in the $unit, cluster left out"
      break
    }
    dict set places $function $room
  }
  if {[dict size $places] < [llength $spare_content] / 3} {
    incr skipped
    continue
  }
  set tie_nets [dict create]
  foreach tie {lo_a lo_b lo_c hi} {
    dict set tie_nets $tie [odb::dbNet_create $block ${prefix}_$tie]
  }
  foreach {function cell ties} $spare_content {
    lassign [dict get $places $function] left row
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$function]
    $inst setOrient [dict get $row_orients $row]
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    dict for {pin tie} $ties {
      [$inst findITerm $pin] connect [dict get $tie_nets $tie]
    }
    # Leave the flop free of dont_touch, because the clock-tree builder stops on a dont_touch register
    if {$function ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr spare_cells
  }
  incr cluster
}

# Connect the supplies and stop on a spare left off them
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

puts [format "spares: %d clusters of %d cells, %d cells, over %.0f um2 of placeable area at a pitch of %.0f um" \
  $cluster [expr {[llength $spare_content] / 3}] $spare_cells $placeable_area $spare_pitch]
if {$skipped} {
  puts "spares: $skipped clusters left out for lack of room"
  if {$spare_count ne {}} {
    error "spares: $cluster clusters placed, the settings ask for $::spare_clusters"
  }
}
