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
