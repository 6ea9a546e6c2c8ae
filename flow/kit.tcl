# Kit views and wire values

set top edelweiss_mfd
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Technology and cell abstracts of the kit's OpenROAD platform, which sign-off reads too, so that the
# generated via rules of the power grid carry names that sign-off knows
set platform_lef_dir /opt/orfs/flow/platforms/ihp-sg13g2/lef
if {[info exists ::env(FLOW_HOME)]} {
  set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
}
set rc_rules [file dirname $platform_lef_dir]/rcx_patterns.rules
set tech_lef $platform_lef_dir/sg13g2_tech.lef
set cell_lef $platform_lef_dir/sg13g2_stdcell.lef
# SRAM macro and its views, as make derives them from design.json
set sram_cell $::env(SRAM_CELL)
set sram_lef $::env(SRAM_LEF)
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(SRAM_SLOW_LIB)]
# The SRAM has no view at -40 C, so its fast corner is the one at -55 C
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $::env(SRAM_FAST_LIB)]

set pnr_dir $::env(PNR_DIR)

# Cells that the kit's LibreLane set-up keeps out of layout
set exclude [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells]
set layout_dont_use [string trim [read $exclude]]
close $exclude

# Per-micron wire values of the RC fit that the kit's LibreLane set-up publishes
proc set_wire_values {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  # Cut resistances of the technology LEF, in kilohm
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-2
  }
  set_layer_rc -via TopVia1 -resistance 4.0E-3
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

proc read_slow_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Load the slow and fast corners. Setup binds at the slow one, and hold is timed at both.
proc read_corner_libs {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Step timer
set step_start [clock milliseconds]
proc finish_step {name} {
  set now [clock milliseconds]
  puts [format "step %s done in %.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}
