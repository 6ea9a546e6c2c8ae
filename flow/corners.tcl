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
