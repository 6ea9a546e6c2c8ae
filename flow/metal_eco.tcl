# Metal-only ECO on spare cells

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl

set route_dir $::env(ROUTE_DIR)
set map_file $::env(METAL_SPARE_MAP)
read_db $::env(METAL_START_DB)
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
finish_step read

# Setup at the slow corner and hold at both, on the corners' RC
proc report_eco_slack {label} {
  foreach {corner check} {slow max slow min fast max fast min} {
    set slack [worst_slack -$check -corner $corner]
    set rc [dict get {slow max fast min} $corner]
    puts [format "metal eco: %s, %s corner on %s RC, %s slack %.3f ns" $label $corner $rc \
      [dict get {max setup min hold} $check] $slack]
  }
}
proc extract_wires {path} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $path
  read_corner_parasitics $path
}
if {![file exists $rc_rules]} {
  error "no extraction rules at $rc_rules"
}
extract_wires $route_dir/metal_eco_start.spef
report_eco_slack before
finish_step extract

# Every cell's master, place, orientation and status, fillers and tie cells included
proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}
set start_cells [cell_record]

# Record the global routes, so that only the nets that the mapping touches are routed again
global_route -start_incremental
finish_step start_routes

# Read the mapping
set map_lines {}
set map [open $map_file r]
while {[gets $map line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend map_lines [lsearch -all -inline -not -exact [split $line " \t"] {}]
}
close $map
if {![llength $map_lines]} {
  error "no mapping lines in $map_file"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the mapping names $name, which is not in the start layout"
  }
  return $inst
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# Net names without the escapes that the database keeps on brackets
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc start_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Resolve a mapped net: a start net by name, or a new net
set touched_nets [dict create]
set created [dict create]
set new_nets 0
proc mapped_net {name} {
  if {[string match net:* $name]} {
    set net [start_net [string range $name 4 end]]
    if {$net eq "NULL"} {
      error "no start net [string range $name 4 end]"
    }
  } elseif {[dict exists $::created $name]} {
    set net [dict get $::created $name]
  } else {
    if {[start_net $name] ne "NULL"} {
      error "new net $name of the mapping is already in the start layout"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::created $name $net
    incr ::new_nets
  }
  dict set ::touched_nets [$net getName] 1
  return $net
}
proc take_off {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
    $iterm disconnect
  }
}

# Take each spare: cut its ties, then put its pins on the mapped nets
set used [dict create]
set spares_by_function [dict create]
foreach words $map_lines {
  if {[lindex $words 0] ne "spare"} {
    continue
  }
  lassign $words - name function origin distance
  set inst [find_inst $name]
  if {![string match spare_* $name] || [dict exists $used $name]} {
    error "$name is not a free spare cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]} {
      error "$name is already in use: [$iterm getName] is on [$net getName]"
    }
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      take_off $iterm
    }
  }
  foreach connection [lrange $words 5 end] {
    set equals [string first "=" $connection]
    set pin [string range $connection 0 [expr {$equals - 1}]]
    [find_iterm $inst $pin] connect [mapped_net [string range $connection [expr {$equals + 1}] end]]
  }
  dict set used $name $function
  dict incr spares_by_function $function
}

# Rewire the start cells: cut register inputs, join them to the new logic, stitch the scan chain
set unused_cells {}
foreach words $map_lines {
  switch [lindex $words 0] {
    cut {
      lassign $words - name pin old_net
      set iterm [find_iterm [find_inst $name] $pin]
      if {[$iterm getNet] eq "NULL" || [plain [[$iterm getNet] getName]] ne $old_net} {
        error "pin $pin of $name is not on $old_net"
      }
      take_off $iterm
    }
  }
}
foreach words $map_lines {
  switch [lindex $words 0] {
    join {
      lassign $words - name pin net_name
      set iterm [find_iterm [find_inst $name] $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "pin $pin of $name is still connected"
      }
      $iterm connect [mapped_net $net_name]
    }
    scan {
      lassign $words - name pin net_name old_net
      set iterm [find_iterm [find_inst $name] $pin]
      if {[$iterm getNet] eq "NULL" || "net:[plain [[$iterm getNet] getName]]" ne $old_net} {
        error "pin $pin of $name is not on $old_net"
      }
      take_off $iterm
      $iterm connect [mapped_net $net_name]
      puts "metal eco: scan input of $name moved from [string range $old_net 4 end] to $net_name"
    }
    unused {
      lassign $words - name cell
      set inst [find_inst $name]
      if {[[$inst getMaster] getName] ne $cell} {
        error "$name is a [[$inst getMaster] getName], not a $cell"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          error "$name still drives [[$iterm getNet] getName]"
        }
      }
      lappend unused_cells $name
    }
    spare - cut {}
    default {
      error "unknown mapping line: $words"
    }
  }
}

# Nets that only their driver is left on keep no wire
set emptied 0
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr emptied
  }
}
puts [format "metal eco: mapping %s applied, %d spares taken, %d new nets, %d nets touched, %d left without loads" \
  [file tail $map_file] [dict size $used] $new_nets [dict size $touched_nets] $emptied]
puts "metal eco: spares by function: [join [lmap {function count} $spares_by_function {format "%d %s" $count $function}] {, }]"
puts "metal eco: start cells left unused with open outputs: [join $unused_cells {, }]"
finish_step map

# Route the touched nets again on the signal metals
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Stop on any track over capacity in the incremental global route, taken from the router's final table
tee -variable output {global_route -end_incremental -verbose}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output -> overflow]} {
  error "metal eco: no final congestion table in the router's output"
}
puts "metal eco: incremental global route, $overflow tracks over capacity"
if {$overflow > $route_overflow_limit} {
  error "metal eco: $overflow tracks over capacity, limit $route_overflow_limit"
}
detailed_route -output_drc $route_dir/metal_eco_violations.rpt -verbose 1
check_antennas -report_file $route_dir/metal_eco_antenna.rpt
drt::check_drc -output_file $route_dir/metal_eco_drc.rpt
finish_step route

# No cell added, removed, moved, resized or turned, fillers and tie cells included
set final_cells [cell_record]
set changed {}
dict for {name record} $start_cells {
  if {![dict exists $final_cells $name]} {
    lappend changed "$name removed"
  } elseif {[lrange [dict get $final_cells $name] 0 3] ne [lrange $record 0 3]} {
    lappend changed "$name [lrange $record 0 3] -> [lrange [dict get $final_cells $name] 0 3]"
  }
}
dict for {name record} $final_cells {
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  }
}
if {[llength $changed]} {
  error "metal eco: [llength $changed] cells changed, first [lindex $changed 0]"
}
puts "metal eco: [dict size $final_cells] cells, none added, removed, moved, resized or turned"

extract_wires $route_dir/metal_eco_final.spef
report_eco_slack after
report_tns -digits 3
write_db $route_dir/final.odb
finish_step metal_eco
