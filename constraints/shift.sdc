# Scan shift mode

set clock_period 40.0
set input_delay_max [expr {0.45 * $clock_period}]
set output_delay_max [expr {0.505 * $clock_period}]

# scan_en stays free and is timed with this mode's input budget, because every pattern changes it between shift
# and capture. It reaches the scan enable of every scan flip-flop and the test enable of every clock gate.
# Test mode is high in scan, so the reset synchronizer is bypassed
set_case_analysis 1 [get_ports test_mode]
# Reset stays released while the chains shift, because test mode routes rst_n straight to every flop
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] edelweiss_mfd.sdc]
