# Downsizing on paths with slack

# Repair sizes cells up for the wires and loads of its time, and many end on paths with slack to spare; hold repair
# pads with the estimates of its time, and some delay cells end with hold slack to spare. Each logic cell, flop or
# repair buffer above the smallest drive of its function, and each delay cell, whose output has at least
# downsize_slack ns of setup slack, is tried one step smaller, largest area first: a smaller drive, or a delay cell
# with less delay down to the smallest buffer. The change is kept only if every input pin on its nets still meets
# setup with downsize_margin ns and hold with the hold margin, at both corners, and no slew or load limit is broken
# that was met before, and every SRAM input on its nets keeps an edge of at most downsize_sram_slew ns, the share of
# the SRAM's limit that repair keeps to. Clock, spare, tie and port cells stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pin_setup_slack {pin} {
  return [get_property $pin slack_max]
}
proc pin_hold_slack {pin} {
  return [get_property $pin slack_min]
}

# The next smaller drive of a cell's function, or nothing. A delay cell steps down to a shorter one and then to
# the smallest buffer.
proc smaller_master {name} {
  set delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
  set step [lsearch -exact $delays $name]
  if {$step >= 0} {
    return [expr {$step < [llength $delays] - 1 ? [$::db findMaster [lindex $delays [expr {$step + 1}]]] : {}}]
  }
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

# Pins on the nets of an instance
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

# Try the candidates in passes, since a cell made smaller may take a further step in the next
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set total_kept 0
set total_saved 0.0
for {set pass 1} {$pass <= $downsize_passes} {incr pass} {
  # Collect the candidates
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$inst isFixed] || [$master isBlock] ||
        [regexp {^(clk|clock_|sram_clock|spare_|tie_|input|output|scan_enable_|scan_in_buffer|scan_out_buffer)} $name] ||
        [string match *_drive $name] ||
        [regexp {^sg13g2_(dl[^y]|slgcp|lgcp|tie|fill|decap|antenna)} [$master getName]]} {
      continue
    }
    set smaller [smaller_master [$master getName]]
    if {$smaller eq {}} {
      continue
    }
    set output {}
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" && ![string match sg13g2_sdf* [$master getName]]} {
        set clocked 1
      }
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$clocked || $output eq {}} {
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
  puts "downsize: pass $pass, [llength $candidates] cells with at least $downsize_slack ns of setup slack at their output"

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
        if {[[[[$block findITerm $name_pin] getInst] getMaster] isBlock] &&
            [get_property $pin slew_max] > $downsize_sram_slew} {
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
  puts [format "downsize: pass %d, %d cells one step smaller, %.1f um2 saved" $pass $kept $saved]
  incr total_kept $kept
  set total_saved [expr {$total_saved + $saved}]
  if {!$kept} {
    break
  }
}
puts [format "downsize: %d changes in all, %.1f um2 saved" $total_kept $total_saved]
