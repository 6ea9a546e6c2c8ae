# Scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl

read_db $pnr_dir/pins.odb
read_slow_libs
set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "port scan_en has no net"
}

# Replace each flop by its scan twin, keeping its name and nets
set swapped 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![dict exists $scan_twins $flop]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $flop]] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_en
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# Fail on any flop or latch left without scan
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_df* $cell] || [string match sg13g2_dl\[hl\]* $cell]} {
    error "[$inst getName] ($cell) has no scan twin"
  }
}
puts "scan swap: $swapped flops now scan flops on scan_en"

write_db $pnr_dir/scan.odb
finish_step scan_swap
