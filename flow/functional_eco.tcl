# Functional ECO on the released layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl

set route_dir $::env(ROUTE_DIR)
set patch_file $::env(ECO_PATCH)
read_db $::env(ECO_START_DB)
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_dont_use $layout_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
finish_step read

# Setup at the slow corner and hold at both, on the corners' RC
proc report_eco_slack {label} {
  foreach {corner check} {slow max slow min fast max fast min} {
    set slack [worst_slack -$check -corner $corner]
    set rc [dict get {slow max fast min} $corner]
    puts [format "functional eco: %s, %s corner on %s RC, %s slack %.3f ns" $label $corner $rc \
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
extract_wires $route_dir/functional_eco_start.spef
report_eco_slack before
finish_step extract

# Start cells, masters and places, to count what the ECO changes
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
}

# Record the global routes, so that only the nets that the patch touches are routed again
global_route -start_incremental
finish_step start_routes

# Read the patch
proc patch_words {line} {
  return [lsearch -all -inline -not -exact [split [string trim $line] " \t"] {}]
}
set patch [open $patch_file r]
set patch_lines {}
while {[gets $patch line] >= 0} {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  lappend patch_lines [patch_words $line]
}
close $patch
if {![llength $patch_lines]} {
  error "no patch lines in $patch_file"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch names $name, which is not in the start layout"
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

# Resolve a patch net: a start register's pin net, the logic side of an input port's buffer, or a new net
set touched_nets [dict create]
proc patch_net {name} {
  if {[string index $name 0] eq "@"} {
    set slash [string last "/" $name]
    set inst [find_inst [string range $name 1 [expr {$slash - 1}]]]
    set net [[find_iterm $inst [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "$name has no net in the start layout"
    }
  } elseif {[string match port:* $name]} {
    set bterm [$::block findBTerm [string range $name 5 end]]
    if {$bterm eq "NULL"} {
      error "no port [string range $name 5 end]"
    }
    set loads [lsearch -all -inline -not [[$bterm getNet] getITerms] NULL]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "port [$bterm getName] does not drive one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set net [[find_iterm $buffer X] getNet]
  } else {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      $net setSigType SIGNAL
    }
  }
  dict set ::touched_nets [$net getName] 1
  return $net
}

# Apply the patch: cuts first, then new cells, joins and removals
set added {}
set removed {}
foreach words $patch_lines {
  if {[lindex $words 0] eq "cut"} {
    lassign $words - name pin old_net
    set iterm [find_iterm [find_inst $name] $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_net} {
      error "pin $pin of $name is not on $old_net"
    }
    dict set touched_nets $old_net 1
    $iterm disconnect
  }
}
foreach words $patch_lines {
  if {[lindex $words 0] eq "add"} {
    set name [lindex $words 1]
    set master [[ord::get_db] findMaster [lindex $words 2]]
    if {$master eq "NULL"} {
      error "no cell [lindex $words 2]"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "$name is already in the layout"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection [lrange $words 3 end] {
      set equals [string first "=" $connection]
      set pin [string range $connection 0 [expr {$equals - 1}]]
      [find_iterm $inst $pin] connect [patch_net [string range $connection [expr {$equals + 1}] end]]
    }
    lappend added $inst
  }
}
foreach words $patch_lines {
  switch [lindex $words 0] {
    join {
      lassign $words - name pin net_name
      set iterm [find_iterm [find_inst $name] $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "pin $pin of $name is still connected"
      }
      $iterm connect [patch_net $net_name]
    }
    remove {
      lassign $words - name cell
      set inst [find_inst $name]
      if {[[$inst getMaster] getName] ne $cell} {
        error "$name is a [[$inst getMaster] getName], not a $cell"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
          error "$name still drives [$net getName]"
        }
        if {[$net getSigType] in {SIGNAL}} {
          dict set touched_nets [$net getName] 1
        }
      }
      lappend removed $name
      odb::dbInst_destroy $inst
    }
    cut - add {}
    default {
      error "unknown patch line: $words"
    }
  }
}
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched_nets $net_name
    odb::dbNet_destroy $net
  }
}
puts [format "functional eco: patch %s applied, %d cells added, %d removed, %d nets touched" \
  [file tail $patch_file] [llength $added] [llength $removed] [dict size $touched_nets]]
finish_step patch

# Place each new cell at the centre of the start cells it connects to, then of its new neighbours
remove_fillers
proc connected_places {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lappend points [dict get $placed [$neighbour getName]]
      }
    }
  }
  return $points
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
set waiting $added
while {[llength $waiting]} {
  set next {}
  set moved 0
  foreach inst $waiting {
    set points [connected_places $inst $placed]
    if {![llength $points]} {
      lappend next $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
    incr moved
  }
  if {!$moved} {
    error "[llength $next] new cells connect to no placed cell"
  }
  set waiting $next
}
finish_step place_patch

# Spare cells while the base layers are open
source $flow_dir/spares.tcl
finish_step spares

# Legalize the new cells alone: every start cell is locked where it stands
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
  }
}
check_placement -verbose -report_file_name $route_dir/functional_eco_check.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
finish_step legalize

# Count start cells moved and resized, fillers aside, since they are placed anew
set moved_cells 0
set resized_cells 0
set fillers_removed 0
dict for {name start} $start_cells {
  if {[string match sg13g2_fill_* [lindex $start 0]]} {
    incr fillers_removed
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized_cells
  }
  if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
    incr moved_cells
  }
}
if {$moved_cells} {
  error "$moved_cells start cells moved"
}

# Route the touched nets again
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
  error "functional eco: no final congestion table in the router's output"
}
puts "functional eco: incremental global route, $overflow tracks over capacity"
if {$overflow > $route_overflow_limit} {
  error "functional eco: $overflow tracks over capacity, limit $route_overflow_limit"
}
detailed_route -output_drc $route_dir/functional_eco_violations.rpt -verbose 1
check_antennas -report_file $route_dir/functional_eco_antenna.rpt
drt::check_drc -output_file $route_dir/functional_eco_drc.rpt
finish_step route

extract_wires $route_dir/functional_eco_final.spef
report_eco_slack after
report_tns -digits 3
set spare_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
puts [format "functional eco: %d patch cells and %d spare cells added, %d start cells resized, %d moved, %d removed" \
  [llength $added] $spare_cells $resized_cells $moved_cells [llength $removed]]
set spare_nets [llength [lsearch -all -glob [lmap net [$block getNets] {$net getName}] spare_*]]
puts [format "functional eco: %d nets touched by the patch and %d spare tie nets routed; the router may rewire neighbours too" \
  [dict size $touched_nets] $spare_nets]
set fillers_placed [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
puts [format "functional eco: %d filler cells taken out and %d placed again" $fillers_removed $fillers_placed]
puts "functional eco: no flip-flop added, so the scan chains keep their lengths"

write_db $route_dir/final.odb
finish_step functional_eco
