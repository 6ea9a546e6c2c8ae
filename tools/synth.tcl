# Synthesis of edelweiss_mfd

# Words: the output folder, then the RTL sources in compilation order
set top edelweiss_mfd
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR SOURCES.."
}
set threads 4
if {[info exists env(SYNTH_THREADS)]} { set threads $env(SYNTH_THREADS) }
set_thread_count $threads

# Slow corner views, macro last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $env(SRAM_SLOW_LIB)
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Cells kept out of the netlist
# Clock gates appear only where the RTL instantiates them, scan flops are swapped in after the floorplan, and
# delay cells are left to hold repair in layout. Pads belong to the chip, not to this block. sg13g2_dfrbp_2 is
# barred as in the kit's reference flow.
set_dont_use -quiet {
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_IOPad*
}

# Registers keep their RTL names and stay, cloned control registers included
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_rtl -top $top {*}$sources

# Keep the instantiated clock gates, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
if {![llength $clock_gates]} {
    error "synth: the design instantiates no sg13g2_slgcp_1"
}
set_dont_touch $clock_gates

# Functional constraints of the speed grade; they read the port budget helper in /opt/signoff and the shared
# constraints in constraints/
set func_sdc constraints/func.sdc
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    set func_sdc $::env(FUNC_SDC)
}
read_sdc -read_dir /opt/signoff -read_dir constraints $func_sdc

# Effort of the build; a release may ask for more, for a smaller netlist at the same constraints
set effort medium
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out_dir/stages -removed $out_dir/removed.txt
write_netlist $out_dir/$top.v

# Reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 50 -format end > $out_dir/worst_ends.txt
report_checks -path_count 1 > $out_dir/worst_path.txt

# Count cells, flops and dropped register bits
set total 0
set buffers 0
set ties 0
set gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {$master eq "sg13g2_slgcp_1"} {
        incr gates
    }
}
set flops [expr {[llength [all_registers -cells -edge_triggered]] - $macros}]
set dropped 0
set removed [open $out_dir/removed.txt]
foreach line [split [read $removed] "\n"] {
    if {[llength [split $line "\t"]] == 3 && [lindex [split $line "\t"] 1] ni {kept class}} { incr dropped }
}
close $removed
set counts [open $out_dir/cells.txt w]
puts $counts "cells $total"
puts $counts "cells_without_buffers [expr {$total - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "register_bits_dropped $dropped"
puts $counts "clock_gates $gates"
puts $counts "macros $macros"
puts $counts "cell_area_um2 [format %.1f $cell_area]"
puts $counts "macro_area_um2 [format %.1f $macro_area]"
puts $counts "worst_slack_ns [format %.3f [worst_slack -max]]"
close $counts
