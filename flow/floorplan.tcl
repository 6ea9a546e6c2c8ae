# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_slow_libs
read_verilog $::env(DESIGN_NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "cell $name is not in the library"
  }
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Measure the netlist
set cell_area 0.0
set sram_area 0.0
set cells 0
set srams 0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [master_area $name]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    incr srams
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[dict exists $scan_twins $name]} {
    incr flops
    set scan_growth [expr {$scan_growth + [master_area [dict get $scan_twins $name]] - $area}]
  } elseif {[string match sg13g2_df* $name] || [string match {sg13g2_dl[hl]*} $name]} {
    error "register [$inst getName] ($name) has no scan twin"
  }
}
if {$srams != 8} {
  error "expected 8 SRAMs in the netlist, found $srams"
}

# Check the frozen core against the rows and sites
set site [[[$db findMaster sg13g2_inv_1] getLib] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
  error "frozen core $core_width x $core_height um is not a whole number of rows and sites"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# Estimate the area at sign-off from the netlist
set tree_repair [expr {$tree_repair_growth * ($cell_area + $scan_growth)}]
set hold_pad [expr {$hold_pad_cells * [master_area $hold_pad_cell]}]
set final_cells [expr {$cell_area + $scan_growth + $tree_repair + $hold_pad}]
set core_area [expr {$core_width * $core_height}]
set planned_pct [expr {100.0 * ($final_cells + $sram_area) / $core_area}]

puts "Floorplan"
set line "  %-46s %12.1f um2"
puts [format $line "standard cells after synthesis ($cells cells)" $cell_area]
puts [format $line "scan twins of $flops flops" $scan_growth]
puts [format $line "clock tree and repair ([expr {round(100 * $tree_repair_growth)}] %)" $tree_repair]
puts [format $line "hold padding ($hold_pad_cells x $hold_pad_cell)" $hold_pad]
puts [format $line "standard cells at sign-off" $final_cells]
puts [format $line "SRAMs ($srams)" $sram_area]
puts [format $line "frozen core" $core_area]
puts [format "  core %d rows x %d sites = %.2f x %.2f um, aspect %.3f" \
  $rows $sites $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "  die %.2f x %.2f um = %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "  utilization at sign-off %.1f %% (target %.1f %%)" $planned_pct $utilization_pct]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Record the derivation for the floorplan check
set record [open $pnr_dir/floorplan.json w]
puts $record "{"
puts $record "  \"cells\": $cells,"
puts $record "  \"flops\": $flops,"
puts $record "  \"cell_area_um2\": $cell_area,"
puts $record "  \"scan_growth_um2\": $scan_growth,"
puts $record "  \"tree_repair_um2\": $tree_repair,"
puts $record "  \"hold_pad_um2\": $hold_pad,"
puts $record "  \"sram_area_um2\": $sram_area,"
puts $record "  \"core_width_um\": $core_width,"
puts $record "  \"core_height_um\": $core_height,"
puts $record "  \"planned_utilization_pct\": $planned_pct,"
puts $record "  \"utilization_pct\": $utilization_pct,"
puts $record "  \"aspect_ratio\": $aspect_ratio"
puts $record "}"
close $record

write_db $pnr_dir/floorplan.odb
finish_step floorplan
