# Lane regions

# Synthesis flattens the lanes, so only registers, clock gates and SRAMs keep the lane's name. A logic cell
# joins a lane when every register, clock gate, SRAM or port that its outputs reach belongs to that lane alone.
# Shared control and the buffers that later steps add join no lane.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set central_bit [expr {1 << 8}]

proc lane_of_name {name} {
  if {[regexp {^lane_bank\\?\[(\d+)\\?\]\.} $name -> lane]} {
    return $lane
  }
  return -1
}

proc is_storage {master} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [$master getName]]
}

# Mask of the lanes that an instance's outputs reach, bit 8 standing for anything outside the lanes
set reach [dict create]
proc reach_of {inst} {
  set name [$inst getName]
  if {[dict exists $::reach $name]} {
    return [dict get $::reach $name]
  }
  dict set ::reach $name 0
  set mask 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set mask [expr {$mask | $::central_bit}]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set target [$load getInst]
      if {[is_storage [$target getMaster]]} {
        set lane [lane_of_name [$target getName]]
        set mask [expr {$mask | ($lane < 0 ? $::central_bit : 1 << $lane)}]
      } else {
        set mask [expr {$mask | [reach_of $target]}]
      }
    }
  }
  dict set ::reach $name $mask
  return $mask
}

# Sort every movable cell into its lane
set lane_cells [dict create]
set lane_areas [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
  dict set lane_cells $lane {}
  dict set lane_areas $lane 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  if {[is_storage $master]} {
    set lane [lane_of_name [$inst getName]]
  } else {
    set mask [reach_of $inst]
    set lane -1
    for {set index 0} {$index < 8} {incr index} {
      if {$mask == (1 << $index)} {
        set lane $index
      }
    }
  }
  if {$lane >= 0} {
    dict lappend lane_cells $lane $inst
    dict set lane_areas $lane [expr {[dict get $lane_areas $lane] + \
      double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Give each lane the channel below its bank and, level with it in the centre strip, a strip that makes up the
# area of the lane at the placement density. A strip beside the bank would send the lane's wires up and down the
# inner passage, past the bank's corner.
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set banks [dict create]
foreach inst [$block getInsts] {
  set lane [lane_of_name [$inst getName]]
  if {[[$inst getMaster] isBlock] && $lane >= 0} {
    set box [$inst getBBox]
    dict set banks $lane [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }]
  }
}
if {[dict size $banks] != 8} {
  error "lane regions: expected 8 banks, found [dict size $banks]"
}
set band_height [expr {($core_y1 - $core_y0) / $bands_per_column}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc add_box {region x0 y0 x1 y1} {
  set dbu $::dbu
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

if {$bank_topology eq "rows"} {
  # Give each lane the channel on the pin side of its bank, as wide as the bank and as deep as the area of the
  # lane at the placement density needs, in whole rows. The boxes are kept for the spare cells, which are
  # placed after the regions are dropped.
  set lane_region_boxes [dict create]
  dict for {lane box} $banks {
    lassign $box bank_x0 bank_y0 bank_x1 bank_y1
    set width [expr {$bank_x1 - $bank_x0}]
    set needed [expr {[dict get $lane_areas $lane] / $place_density}]
    set depth [expr {ceil($needed / $width / $row_height) * $row_height}]
    if {$lane < 4} {
      set channel_y1 [expr {$bank_y0 - $macro_halo}]
      set channel_y0 [expr {$channel_y1 - $depth}]
    } else {
      set channel_y0 [expr {$bank_y1 + $macro_halo}]
      set channel_y1 [expr {$channel_y0 + $depth}]
    }
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType EXCLUSIVE
    set box [add_box $region $bank_x0 $channel_y0 $bank_x1 $channel_y1]
    dict set lane_region_boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst [dict get $lane_cells $lane] {
      $group addInst $inst
    }
    puts [format "lane regions: lane %d, %d cells of %.0f um2, channel %.1f x %.1f um from y %.1f to %.1f" $lane \
      [llength [dict get $lane_cells $lane]] [dict get $lane_areas $lane] $width $depth $channel_y0 $channel_y1]
  }
} else {
  dict for {lane box} $banks {
    lassign $box bank_x0 bank_y0 bank_x1 bank_y1
    set band_index [expr {$lane % $bands_per_column}]
    set band_y0 [expr {$core_y1 - ($band_index + 1) * $band_height}]
    set channel_y0 [expr {$band_index == $bands_per_column - 1 ? $core_y0 : $band_y0 + $macro_halo}]
    set channel_y1 [expr {$bank_y0 - $macro_halo}]
    set channel_area [expr {($bank_x1 - $bank_x0) * ($channel_y1 - $channel_y0)}]
    set needed [expr {[dict get $lane_areas $lane] / $place_density}]
    set width [expr {max(0.0, ($needed - $channel_area) / ($channel_y1 - $channel_y0))}]
    set width [expr {ceil($width / $site_width) * $site_width}]
    set strip_y0 $channel_y0
    set strip_y1 $channel_y1
    if {$lane < $bands_per_column} {
      set strip_x0 [expr {$bank_x1 + $inner_passage}]
      set strip_x1 [expr {$strip_x0 + $width}]
    } else {
      set strip_x1 [expr {$bank_x0 - $inner_passage}]
      set strip_x0 [expr {$strip_x1 - $width}]
    }

    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType EXCLUSIVE
    add_box $region $bank_x0 $channel_y0 $bank_x1 $channel_y1
    if {$width > 0} {
      add_box $region $strip_x0 $strip_y0 $strip_x1 $strip_y1
    }
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst [dict get $lane_cells $lane] {
      $group addInst $inst
    }
    puts [format "lane regions: lane %d, %d cells of %.0f um2, channel %.0f um2, strip %.1f x %.1f um" $lane \
      [llength [dict get $lane_cells $lane]] [dict get $lane_areas $lane] $channel_area $width \
      [expr {$strip_y1 - $strip_y0}]]
  }
}
