# Control registers at placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/rc_corners.tcl
source $flow_dir/control_nets.tcl

# Time the placed design at the slow corner on estimated wires with an ideal clock, with the cell views of the
# routed checks, so that both tables compare
use_signoff_cell_views
read_db $::env(PLACED_DB)
read_corner slow
read_sdc $::env(DESIGN_SDC)
set_wire_values
estimate_parasitics -placement

write_control_nets $::env(CONTROL_TABLE)
finish_step placed_control
