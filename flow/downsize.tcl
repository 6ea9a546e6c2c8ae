# Downsizing on paths with slack

# Repair sizes cells up for the wires and loads of its time, and many end on paths with slack to spare. Each logic
# cell or repair buffer above the smallest drive of its function, whose output has at least downsize_slack ns of
# setup slack at every corner, is tried one drive smaller, largest area first, and kept only if its output, its
# inputs' drivers and its loads still meet setup with downsize_margin ns, hold with the hold margin, and the
# output's slew and load limits. Clock, hold, spare, tie and port cells stay as they are, and so does every cell on
# an SRAM pin's net.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pin_setup_slack {pin} {
  return [get_property $pin slack_max]
}
proc pin_hold_slack {pin} {
  return [get_property $pin slack_min]
}

# The next smaller drive of a cell's function, or nothing
proc smaller_master {name} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $name -> base drive] || $drive <= 1} {
    return {}
  }
  foreach smaller {8 4 2 1} {
    if {$smaller < $drive} {
      set master [$::db findMaster ${base}_$smaller]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return {}
}

# Nets that reach an SRAM
proc touches_sram {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Collect the candidates
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$inst isFixed] || [$master isBlock] ||
      [regexp {^(clk|clock_|sram_clock|spare_|hold|tie_|input|output|scan_enable_|scan_in_buffer|scan_out_buffer)} $name] ||
      [string match *_drive $name] ||
      [regexp {^sg13g2_(s?df|dl|slgcp|lgcp|tie|fill|decap|antenna)} [$master getName]]} {
    continue
  }
  set smaller [smaller_master [$master getName]]
  if {$smaller eq {}} {
    continue
  }
  set output {}
  set clocked 0
  set near_sram 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
    if {[touches_sram $net]} {
      set near_sram 1
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$clocked || $near_sram || $output eq {}} {
    continue
  }
  set pin [get_pins [$output getName]]
  if {[pin_setup_slack $pin] < $downsize_slack} {
    continue
  }
  set gain [expr {double([$master getWidth] - [$smaller getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend candidates [list $gain $name]
}
set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
puts "downsize: [llength $candidates] cells with at least $downsize_slack ns of setup slack at their output"

# Try each, and keep the change only where every pin around it still meets its limits
proc neighbour_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      lappend pins [$other getName]
    }
  }
  return [lsort -unique $pins]
}
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set kept 0
set saved 0.0
foreach candidate $candidates {
  lassign $candidate gain name
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set smaller [smaller_master [$master getName]]
  replace_cell [get_cells $name] [$smaller getName]
  set ok 1
  foreach name_pin [neighbour_pins $inst] {
    set pin [get_pins $name_pin]
    if {[get_property $pin direction] eq "input"} {
      if {[pin_setup_slack $pin] < $downsize_margin || [pin_hold_slack $pin] < $hold_margin} {
        set ok 0
        break
      }
    }
  }
  if {$ok} {
    if {[sta::max_slew_violation_count] > $slew_violations ||
        [sta::max_capacitance_violation_count] > $cap_violations} {
      set ok 0
    }
  }
  if {$ok} {
    incr kept
    set saved [expr {$saved + $gain}]
  } else {
    replace_cell [get_cells $name] [$master getName]
  }
}
puts [format "downsize: %d cells one drive smaller, %.1f um2 saved" $kept $saved]
