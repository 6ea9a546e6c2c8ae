# Constraint check of a netlist or placed design

# Inputs from the environment: CHECK_DESIGN (.def or .v) and CHECK_SDC, optionally CHECK_TOP, CHECK_LEFS
# (technology LEF first) and CHECK_LIBS (macro Liberty last)
set top edelweiss_mfd
if {[info exists env(CHECK_TOP)]} { set top $env(CHECK_TOP) }
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The layout reads the abstracts of the kit's OpenROAD platform, whose via rule names its DEF carries
set platform /opt/orfs/flow/platforms/ihp-sg13g2/lef
if {[info exists env(FLOW_HOME)]} { set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lef }
set lefs [list \
    $platform/sg13g2_tech.lef \
    $platform/sg13g2_stdcell.lef \
    $env(SRAM_LEF)]
if {[info exists env(CHECK_LEFS)]} { set lefs $env(CHECK_LEFS) }
set libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $env(SRAM_SLOW_LIB)]
if {[info exists env(CHECK_LIBS)]} { set libs $env(CHECK_LIBS) }
set design $env(CHECK_DESIGN)
set sdc $env(CHECK_SDC)
set findings 0

# Load the design
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_verilog $design
    link_design $top
}
puts "check_constraints: $design with $sdc"

# Read the constraints; any warning fails, such as a name that matches nothing or an exception left empty
with_output_to_variable sdc_messages { read_sdc $sdc }
foreach line [split $sdc_messages "\n"] {
    if {[regexp {^\[WARNING|^\[ERROR|^Warning|^Error} $line]} {
        puts "check_constraints: FAIL reading $sdc: $line"
        incr findings
    }
}

# An unclocked pin belongs to a spare flip-flop, which a metal-only ECO may take later, only if the clock and
# every other input of its cell are on a tie cell's net and its outputs drive nothing. An open pin reads as the
# net NULL.
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc tie_driven {pin} {
    set net [pin_net $pin]
    if {$net eq ""} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $drivers] == 1 &&
        [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]}]
}

proc unloaded {pin} {
    set net [pin_net $pin]
    return [expr {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction != output"]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0)}]
}

proc spare_clock_pin {name} {
    set clock_pin [get_pins -quiet $name]
    if {[llength $clock_pin] != 1} {
        return 0
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
        switch -- [get_property $pin direction] {
            input { set spare [tie_driven $pin] }
            output { set spare [unloaded $pin] }
            default { set spare 0 }
        }
        if {!$spare} {
            return 0
        }
    }
    return 1
}

# Run the setup checks and sort their findings
# An input without delay counts only if no set_max_delay bounds a path from it, as is done for the asynchronous reset.
with_output_to_variable setup_report { check_setup -verbose }
set section ""
set tied_clock_pins 0
foreach line [split $setup_report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        if {![string match "input port* missing set_input_delay" $section]
            && ![string match "unclocked register/latch pin*" $section]} {
            puts "check_constraints: FAIL check_setup: [string range $line 9 end]"
            incr findings
        }
        continue
    }
    set name [string trim $line]
    if {[string match "unclocked register/latch pin*" $section] && [spare_clock_pin $name]} {
        incr tied_clock_pins
        continue
    }
    if {[string match "input port* missing set_input_delay" $section]} {
        set port [get_ports $name]
        if {[llength [find_timing_paths -from $port -path_delay max]]} {
            puts "check_constraints: note: $name has no input delay and is bounded by set_max_delay"
            continue
        }
        puts "check_constraints: FAIL check_setup: input $name has neither an input delay nor a bound"
        incr findings
    } elseif {$section ne ""} {
        puts "check_constraints: FAIL check_setup: $section: $name"
        incr findings
    } else {
        puts "check_constraints: FAIL check_setup: $line"
        incr findings
    }
}

if {$tied_clock_pins} {
    puts "check_constraints: note: $tied_clock_pins unclocked clock pins of spare flip-flops, every input tied, no load"
}

# Timed endpoints of the ports in CHECK_TIMED_PORTS, one path each. A port under case analysis reaches none, which
# this mode alone may allow; the caller fails a port that no mode times.
if {[info exists env(CHECK_TIMED_PORTS)]} {
    foreach name $env(CHECK_TIMED_PORTS) {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            puts "check_constraints: FAIL timed port $name: no such port"
            incr findings
            continue
        }
        set endpoints [dict create]
        foreach delay {max min} {
            foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 \
                              -endpoint_path_count 1] {
                dict set endpoints [get_full_name [get_property $path endpoint]] 1
            }
        }
        puts "check_constraints: timed port $name: [dict size $endpoints] endpoints"
    }
}
if {$findings} {
    puts "check_constraints: FAIL $findings findings in $sdc"
    exit 1
}
puts "check_constraints: PASS $sdc"
