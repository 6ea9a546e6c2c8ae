# Spare cell faults in a routed database

read_db $::env(SPARE_FAULT_DB)
set block [ord::get_db_block]

# Find exactly one instance whose name matches
proc find_instance {pattern} {
  set found [lmap inst [$::block getInsts] {
    if {![regexp -- $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "break spares: '$pattern' matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc find_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "break spares: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc connected_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "break spares: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
  }
  return $net
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "open" : [$net getName]}]
}

# Move a pin to another net, or leave it open when the net is NULL
proc move_pin {iterm net} {
  set old [net_name $iterm]
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  puts "break spares: [[$iterm getInst] getName] [[$iterm getMTerm] getName] $old -> [net_name $iterm]"
}

# Apply the fault to a functional flop and a spare flop
set spare [find_instance $::env(SPARE_FAULT_SPARE)]
set flop [find_instance $::env(SPARE_FAULT_FLOP)]
switch -- $::env(SPARE_FAULT) {
  tie-clock {
    move_pin [find_pin $flop CLK] [connected_net [find_pin $spare CLK]]
  }
  spare-input {
    move_pin [find_pin $spare $::env(SPARE_FAULT_PIN)] [connected_net [find_pin $flop Q]]
  }
  open-output {
    move_pin [find_pin $flop Q] NULL
  }
  take-output {
    set net [connected_net [find_pin $flop Q]]
    move_pin [find_pin $flop Q] NULL
    move_pin [find_pin $spare Q] $net
  }
  default {
    error "break spares: unknown fault '$::env(SPARE_FAULT)'"
  }
}

write_db $::env(SPARE_FAULT_OUT)
puts "break spares: wrote $::env(SPARE_FAULT_OUT)"
