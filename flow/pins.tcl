# Pin placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl

read_db $pnr_dir/macros.odb
read_slow_libs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {$names eq {}} {
    error "no port matches $patterns"
  }
  return $names
}

if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""
  && [info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
  error "pins: PIN_REFERENCE_DEF and PIN_ORDER are both set, and a layout takes its pins from one of them"
}

# A speed grade that drops into another layout's place takes every signal pin from that layout's DEF, where each is
# one rectangle on one layer about its placed centre
if {[info exists ::env(PIN_REFERENCE_DEF)] && $::env(PIN_REFERENCE_DEF) ne ""} {
  set reference [open $::env(PIN_REFERENCE_DEF)]
  set text [read $reference]
  close $reference
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "pins: no PINS section in $::env(PIN_REFERENCE_DEF)"
  }
  set placed 0
  foreach entry [lrange [split [string map {"\n    - " "\x01"} "\n$section"] \x01] 1 end] {
    if {![string match "*USE SIGNAL*" $entry]} {
      continue
    }
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
      $entry -> name layer x0 y0 x1 y1 x y]} {
      error "pins: cannot read the pin entry [string range $entry 0 80]"
    }
    set centre [list [expr {($x + ($x0 + $x1) / 2.0) / $dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $dbu}]]
    place_pin -pin_name $name -layer $layer -location $centre \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    incr placed
  }
  set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^(VDD|VSS)$}]]
  if {$placed != $signals} {
    error "pins: $placed pins placed from $::env(PIN_REFERENCE_DEF), the design has $signals"
  }
  puts "pins: $placed signal pins placed as in $::env(PIN_REFERENCE_DEF)"
} elseif {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
  # A layout in an outline of its own keeps another layout's pin order, edges and layers. Each pin is placed at an
  # offset from an anchor that is found again in this outline: the lane channel, the die's west edge or the
  # centre strip.
  set tech [[ord::get_db] getTech]
  set order_file [open $::env(PIN_ORDER)]
  set order_lines [split [read $order_file] \n]
  close $order_file

  # Read the order file
  set entries {}
  set listed [dict create]
  set line_number 0
  foreach line $order_lines {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(west|east|south)\s+(\S+)\s+(channel|corner|strip)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> \
        name edge layer anchor offset width depth] \
      || ![string is double -strict $offset] || ![string is double -strict $width] \
      || ![string is double -strict $depth] || $width <= 0 || $depth <= 0 \
      || [expr {$edge eq "south" ? $anchor eq "channel" : $anchor ne "channel"}] \
      || [$tech findLayer $layer] eq "NULL"} {
      error "pins: $::env(PIN_ORDER) line $line_number cannot be read: $line"
    }
    if {[dict exists $listed $name]} {
      error "pins: $::env(PIN_ORDER) line $line_number lists $name again"
    }
    dict set listed $name $edge
    lappend entries [list $name $edge $layer $anchor \
      [expr {round($offset * $dbu)}] [expr {round($width * $dbu)}] [expr {round($depth * $dbu)}]]
  }

  # Match the file with the design's signal pins
  set signals {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend signals [$bterm getName]
    }
  }
  set unlisted [lmap name $signals {if {[dict exists $listed $name]} continue; set name}]
  set unknown [lmap name [dict keys $listed] {if {$name in $signals} continue; set name}]
  if {$unlisted ne {} || $unknown ne {}} {
    error "pins: [llength $unlisted] signal pins missing from $::env(PIN_ORDER) ([join [lrange $unlisted 0 9] {, }]),\
      [llength $unknown] listed pins missing from the design ([join [lrange $unknown 0 9] {, }])"
  }

  # Find the SRAM boxes and the die, as the order file's generator did in the source layout
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $banks] < 2} {
    error "pins: [llength $banks] SRAMs in the design, expected two columns"
  }
  set die_x0 [$die xMin]
  set die_y0 [$die yMin]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]

  # Centre the side pins on the lane channel nearest the middle of the side edges. With the banks in rows, the
  # only gap between bank edges is the band between the rows.
  set bank_edges [lsort -unique -integer [concat {*}[lmap box $banks {list [lindex $box 1] [lindex $box 3]}]]]
  set middle [expr {($die_y0 + $die_y1) / 2.0}]
  set channel {}
  foreach {bottom top} [lrange $bank_edges 1 end-1] {
    set centre [expr {($bottom + $top) / 2.0}]
    if {$channel eq {} || abs($centre - $middle) < abs($channel - $middle)} {
      set channel $centre
    }
  }
  if {$channel eq {}} {
    error "pins: no lane channel between banks on the side edges"
  }

  if {$bank_topology eq "rows"} {
    # Bound the centre strip by the two banks of the south row on either side of the die's middle
    set south_y [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]]
    set south_row [lsort -integer -index 0 [lmap box $banks {if {[lindex $box 1] != $south_y} continue; set box}]]
    set die_middle [expr {($die_x0 + $die_x1) / 2}]
    set strip_west {}
    set strip_east {}
    foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
      if {[lindex $west 2] <= $die_middle && [lindex $east 0] >= $die_middle} {
        set strip_west [lindex $west 2]
        set strip_east [lindex $east 0]
      }
    }
    if {$strip_west eq {}} {
      error "pins: no gap between the banks of the south row at the middle of the die"
    }
  } else {
    # Bound the centre strip by the placement blockages of the two inner passages
    set west_x [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 0}]]
    set east_x [tcl::mathfunc::max {*}[lmap box $banks {lindex $box 2}]]
    set west_inner [tcl::mathfunc::max {*}[lmap box $banks {if {[lindex $box 0] != $west_x} continue; lindex $box 2}]]
    set east_inner [tcl::mathfunc::min {*}[lmap box $banks {if {[lindex $box 2] != $east_x} continue; lindex $box 0}]]
    set strip_west {}
    set strip_east {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == $west_inner} {
        lappend strip_west [$box xMax]
      }
      if {[$box xMax] == $east_inner} {
        lappend strip_east [$box xMin]
      }
    }
    if {[llength $strip_west] != 1 || [llength $strip_east] != 1} {
      error "pins: no single passage blockage on the inner side of each SRAM column"
    }
  }
  puts [format "pins: lane channel centre at y %.3f, die west edge at x %.2f, centre strip x %.2f to %.2f" \
    [expr {$channel / $dbu}] [expr {double($die_x0) / $dbu}] [expr {double($strip_west) / $dbu}] \
    [expr {double($strip_east) / $dbu}]]

  # Nearest track of a layer, as an index in its grid pattern along x or y
  proc track_index {layer axis position} {
    set grid [$::block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$grid eq "NULL"} {
      error "pins: $layer has no tracks"
    }
    lassign [$grid getGridPattern$axis 0] origin count step
    return [list [expr {round(double($position - $origin) / $step)}] $origin $step $count]
  }
  proc on_track {layer axis position} {
    lassign [track_index $layer $axis $position] index origin step count
    if {$index < 0 || $index >= $count} {
      error "pins: [expr {double($position) / $::dbu}] lies off the $layer tracks"
    }
    return [expr {$origin + $index * $step}]
  }

  # Place the side pins and the pins at the die's west edge at their offsets. A side pin goes to the nearest
  # Metal3 track, since the channel centre need not lie on one, and every pin of an edge then moves by the same
  # part of a track.
  set strip_entries {}
  foreach entry $entries {
    lassign $entry name edge layer anchor offset width depth
    switch $edge {
      west {
        set x [expr {$die_x0 + $depth / 2.0}]
        set y [on_track $layer Y [expr {round($channel + $offset)}]]
        set size [list $depth $width]
      }
      east {
        set x [expr {$die_x1 - $depth / 2.0}]
        set y [on_track $layer Y [expr {round($channel + $offset)}]]
        set size [list $depth $width]
      }
      south {
        if {$anchor eq "strip"} {
          lappend strip_entries $entry
          continue
        }
        set x [on_track $layer X [expr {$die_x0 + $offset}]]
        set y [expr {$die_y0 + $depth / 2.0}]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [lmap value $size {expr {double($value) / $dbu}}]
  }

  # Fit the BIST pins into the centre strip with a margin at each end, in their order. Their offsets are kept if
  # they fit, and otherwise scaled down about the first pin. They then stand on Metal2 tracks at least two
  # tracks apart, pushed east and then pulled back west where the scaling brought two too close.
  set strip_margin 10.0
  if {$strip_entries ne {}} {
    set bist_layer [lindex $strip_entries 0 2]
    lassign [track_index $bist_layer X [expr {$strip_west + round($strip_margin * $dbu)}]] low origin step
    if {$origin + $low * $step < $strip_west + round($strip_margin * $dbu)} {
      incr low
    }
    lassign [track_index $bist_layer X [expr {$strip_east - round($strip_margin * $dbu)}]] high
    if {$origin + $high * $step > $strip_east - round($strip_margin * $dbu)} {
      incr high -1
    }
    set count [llength $strip_entries]
    if {2 * ($count - 1) > $high - $low} {
      error [format "pins: %d BIST pins two tracks apart do not fit into the centre strip of %.2f um with\
        margins of %.1f um" $count [expr {double($strip_east - $strip_west) / $dbu}] $strip_margin]
    }
    set first [lindex $strip_entries 0 4]
    set span [expr {[lindex $strip_entries end 4] - $first}]
    set room [expr {($high - $low) * $step}]
    set low_x [expr {$origin + $low * $step}]
    if {$span <= $room} {
      set scale 1.0
      set start [expr {min(max($strip_west + $first, $low_x), $low_x + $room - $span)}]
    } else {
      set scale [expr {double($room) / $span}]
      set start $low_x
    }
    set indices {}
    foreach entry $strip_entries {
      set target [expr {$start + ([lindex $entry 4] - $first) * $scale}]
      set index [expr {max([lindex [track_index $bist_layer X [expr {round($target)}]] 0], $low)}]
      if {$indices ne {} && $index < [lindex $indices end] + 2} {
        set index [expr {[lindex $indices end] + 2}]
      }
      lappend indices $index
    }
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
      set limit [expr {$i == $count - 1 ? $high : [lindex $indices [expr {$i + 1}]] - 2}]
      if {[lindex $indices $i] > $limit} {
        lset indices $i $limit
      }
    }
    foreach entry $strip_entries index $indices {
      lassign $entry name edge layer anchor offset width depth
      place_pin -pin_name $name -layer $layer \
        -location [list [expr {double($origin + $index * $step) / $dbu}] [expr {($die_y0 + $depth / 2.0) / $dbu}]] \
        -pin_size [list [expr {double($width) / $dbu}] [expr {double($depth) / $dbu}]]
    }
    puts [format "pins: %d BIST pins over %.2f um of the %.2f um strip, offsets %s" $count \
      [expr {double([lindex $indices end] - [lindex $indices 0]) * $step / $dbu}] \
      [expr {double($strip_east - $strip_west) / $dbu}] \
      [expr {$scale < 1.0 ? [format "scaled by %.4f" $scale] : "kept"}]]
  }

  # Report each edge from the placed shapes
  set placed 0
  foreach edge {west south east} {
    set names [lmap entry $entries {if {[lindex $entry 1] ne $edge} continue; lindex $entry 0}]
    if {$names eq {}} {
      continue
    }
    set xs {}
    set ys {}
    set layers {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    incr placed [llength $names]
    puts [format "pins: %s edge, %d pins on %s, x %.2f to %.2f, y %.2f to %.2f" $edge [llength $names] \
      [join [lsort -unique $layers] ", "] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  puts "pins: $placed signal pins placed in the order of $::env(PIN_ORDER)"
} else {
  # Fix clock and reset at the west end of the south edge
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_pin_x 0] -force_to_die_boundary
  place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list $reset_pin_x 0] -force_to_die_boundary

  # Centre the stream pins on the lane channel nearest the middle of the side edges, between two banks
  set bank_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend bank_edges [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }
  }
  set bank_edges [lsort -unique -real $bank_edges]
  set middle [expr {$die_height / 2}]
  set best {}
  foreach {bottom top} [lrange $bank_edges 1 end-1] {
    set centre [expr {($bottom + $top) / 2}]
    if {$best eq {} || abs($centre - $middle) < abs($best - $middle)} {
      set best $centre
    }
  }
  if {$best eq {}} {
    error "no lane channel between banks on the side edges"
  }
  set west [format "left:%.2f-%.2f" [expr {$best - $west_pin_span / 2}] [expr {$best + $west_pin_span / 2}]]
  set east [format "right:%.2f-%.2f" [expr {$best - $east_pin_span / 2}] [expr {$best + $east_pin_span / 2}]]
  puts "pins: stream pins centred at y $best"
  set_io_pin_constraint -pin_names [ports {s_axis_*}] -region $west
  set_io_pin_constraint -pin_names [ports {m_axis_* tile_done}] -region $east
  set_io_pin_constraint -pin_names [ports {scan_en test_mode scan_in* scan_out*}] \
    -region "bottom:[join $scan_pin_range -]"
  set_io_pin_constraint -pin_names [ports {bist_*}] -region "bottom:[join $bist_pin_range -]"

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

write_db $pnr_dir/pins.odb
finish_step pins
