# Tie cells shared by neighbouring loads

# Synthesis leaves one tie cell of each value for the whole design, and the flops without a reset hold their reset
# pin high through it. Left to repair, that net becomes a buffer tree or a tie cell for every few loads. Instead,
# once the cells are placed, every load of a tie net gets a tie cell shared with at most tie_group_size - 1
# neighbours along rows of tie_row um, within the library's fanout limit of eight. Repair would split
# such a net again for its wire, which carries no signal, so the nets are kept from it. Spare clusters keep their
# own ties.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {$tie_group_size < 1 || $tie_group_size > 8} {
  error "ties: tie_group_size $tie_group_size is outside 1 to 8"
}

# Collect the loads of every tie cell's net, by the value that it ties
set loads [dict create hi {} lo {}]
set old_ties {}
set old_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} {
    continue
  }
  set value [expr {$master eq "sg13g2_tiehi" ? "hi" : "lo"}]
  set output [$inst findITerm [expr {$value eq "hi" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  lappend old_ties $inst
  if {$net eq "NULL"} {
    continue
  }
  if {[$net isDoNotTouch]} {
    error "ties: tie net [$net getName] of [$inst getName] is dont_touch"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      dict lappend loads $value $iterm
    }
  }
  if {[llength [$net getBTerms]]} {
    error "ties: tie net [$net getName] reaches a port"
  }
  lappend old_nets $net
}

# Take the old ties off and delete them with their nets
foreach net [lsort -unique $old_nets] {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
foreach inst $old_ties {
  odb::dbInst_destroy $inst
}

# Order each value's loads along rows, west to east and back, and give every group in that order a tie cell at
# its centre
set height [expr {round($tie_row * $dbu)}]
set count 0
set load_count 0
foreach value {hi lo} {
  set master [$db findMaster [expr {$value eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set pin [expr {$value eq "hi" ? "L_HI" : "L_LO"}]
  set ordered {}
  foreach iterm [dict get $loads $value] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set row [expr {($y - [$core yMin]) / $height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $along $x $y [$iterm getName] $iterm]
  }
  set ordered [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 4 $ordered]]]
  for {set first 0} {$first < [llength $ordered]} {incr first $tie_group_size} {
    set group [lrange $ordered $first [expr {$first + $tie_group_size - 1}]]
    set name tie_${value}_$count
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    [$inst findITerm $pin] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member row along x y
      [lindex $member 5] connect $net
      incr sum_x $x
      incr sum_y $y
      incr load_count
    }
    set x [expr {min(max($sum_x / [llength $group], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($sum_y / [llength $group], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr count
  }
}
global_connect
puts "ties: [llength $old_ties] tie cells replaced by $count, each for at most $tie_group_size of $load_count loads"
