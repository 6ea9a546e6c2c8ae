# Scan shift mode

set clock_period 40.0
set input_delay_max [expr {0.45 * $clock_period}]
set output_delay_max [expr {0.505 * $clock_period}]

# Scan enable is high while the chains shift, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in scan, so the reset synchronizer is bypassed
set_case_analysis 1 [get_ports test_mode]
# Reset stays released while the chains shift, because test mode routes rst_n straight to every flop
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] edelweiss_mfd.sdc]
