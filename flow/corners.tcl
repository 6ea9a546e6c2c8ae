# Timing after the clock tree

# Hold margin beyond the 0.05 ns uncertainty, once the clock is propagated
set hold_margin 0.05

# Print the worst setup and hold slack of each corner
proc report_corner_slack {} {
  foreach corner {slow fast} {
    foreach check {max min} {
      puts "corner $corner [dict get {max setup min hold} $check]"
      report_checks -path_delay $check -corner $corner -format slack_only -digits 3
    }
  }
}

# Sign-off times the slow corner on maximum RC and the fast one on minimum RC. Stand in for them with the
# typical extraction, its capacitance scaled by 1.12 and 0.88, because hold binds at the fast corner, where
# typical RC reads the wires too slow and passes ends that miss.
set rc_scales {slow 1.12 fast 0.88}

# Copy a SPEF with its capacitance unit scaled, and fail on a header without one
proc write_scaled_spef {source target scale} {
  set input [open $source r]
  set output [open $target w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  set found 0
  for {set line_number 0} {$line_number < 40 && [gets $input line] >= 0} {incr line_number} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $output [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} {
    close $input
    close $output
    file delete $target
    error "no *C_UNIT line in the header of $source"
  }
  fcopy $input $output
  close $input
  close $output
}

# Read a scaled copy for each corner, and delete the copies once read
proc read_corner_parasitics {spef} {
  foreach {corner scale} $::rc_scales {
    set copy [file rootname $spef]_$corner.spef
    write_scaled_spef $spef $copy $scale
    read_spef -corner $corner $copy
    file delete $copy
  }
}
