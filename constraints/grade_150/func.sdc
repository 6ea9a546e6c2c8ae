# Functional mode, 150 MHz grade

set clock_period 6.666
set input_delay_max 3.2
set output_delay_max 3.6

# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the reset synchronizer is in use
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [file dirname [info script]]] edelweiss_mfd.sdc]

# Reset
# rst_n is asserted asynchronously and released through the two-flop synchronizer, the only registers that it
# reaches in this mode. Bound its wire to the synchronizer by the part of the period that an input budget leaves.
set_max_delay -ignore_clock_latency [expr {$clock_period - $input_delay_max}] \
    -from [get_ports rst_n] -to [get_pins u_reset_sync*/RESET_B]
# Skip the hold check of the release, because the synchronizer takes a release at any time
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_sync*/RESET_B]
