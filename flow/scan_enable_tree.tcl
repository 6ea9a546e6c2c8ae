# Scan enable tree

# The scan enable reaches every flop and clock gate, over 7,000 pins, and is timed in shift mode at 25 MHz, with
# that mode's input budget, from the pin to each of them. Once the cells are placed, every eight pins in order
# along rows of scan_enable_row um get a buffer, every eight of those buffers along rows twice as high another, and
# so on up to the port, so that every net of the tree keeps to the library's fanout limit of eight with short
# wires. Repair then leaves the tree as it is.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the net behind the port's buffer, or the port's own net where the port is left unbuffered under case
# analysis
set port_net [[$block findBTerm scan_en] getNet]
if {$port_net eq "NULL"} {
  error "scan enable tree: scan_en has no net"
}
set root $port_net
set driver {}
if {[llength [$port_net getITerms]] == 1} {
  set driver [[lindex [$port_net getITerms] 0] getInst]
  set root [[$driver findITerm X] getNet]
  if {$root eq "NULL"} {
    error "scan enable tree: the buffer of scan_en drives nothing"
  }
}
set loads [lmap iterm [$root getITerms] {
  if {[$iterm getInst] eq $driver} continue
  set iterm
}]

# Group the loads level by level
set level 0
set height [expr {round($scan_enable_row * $dbu)}]
set buffers 0
while {[llength $loads] > 8} {
  set master [$db findMaster [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_buffer}]]
  # Order the pins along rows of the level's height, west to east and back, and give every eight in a row of
  # that order a buffer at their centre
  set ordered {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set row [expr {($y - [$core yMin]) / $height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $along $x $y [$iterm getName] $iterm]
  }
  set ordered [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 4 $ordered]]]
  set inputs {}
  set count 0
  for {set first 0} {$first < [llength $ordered]} {incr first 8} {
    set group [lrange $ordered $first [expr {$first + 7}]]
    set name scan_enable_${level}_$count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member row along x y name iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root
    set x [expr {min(max($sum_x / [llength $group], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($sum_y / [llength $group], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr count
  }
  puts "scan enable tree: level $level, [llength $loads] pins in rows of\
    [expr {double($height) / $dbu}] um, $count buffers ([$master getName])"
  incr buffers $count
  set loads $inputs
  set height [expr {2 * $height}]
  incr level
}
global_connect
puts "scan enable tree: $buffers buffers in $level levels below [$root getName]"
