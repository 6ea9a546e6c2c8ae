# Register endpoint slack

# Write the worst setup slack of every register data pin, one line a pin.
proc write_endpoint_slack {path} {
  set out [open $path w]
  puts $out "pin\tslack_ns"
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    puts $out "[get_full_name $pin]\t$slack"
  }
  close $out
}
