# Clock tree stage
source [file join [file dirname [info script]] common.tcl]
source $root/flow/checks.tcl
source $root/flow/macro_clocks.tcl
source $root/flow/port_clocks.tcl

load_stage $out/3_place.odb {slow fast} $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Build the tree
timed clock_tree {
    source $root/flow/$block/clock.tcl
}

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree, then repair slew, capacitance and fanout, setup
# and hold, in that order, and legalize
set ::clock_tree_built 1
read_constraints $sdc_func

# Bring the register tree to the mean arrival of the flops, and count the
# port budgets from the new mean
if {$trim_register_tree} {
    estimate_parasitics -placement
    trim_register_tree
    read_constraints $sdc_func
}
# Hang the port registers that the block's clock script detached on a tree
# of their own, at the mean of the other flops
if {[info exists port_clock_pins]} {
    attach_port_registers $port_clock_pins 16 BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
    read_constraints $sdc_func
}
# Give far sinks of a leaf a buffer of their own, and clock the listed
# launch flops ahead of their leaf (both in flow/macro_clocks.tcl)
estimate_parasitics -placement
split_long_clock_leaves $clock_leaf_max_um [lindex $clock_buffers 0] $clock_wire_max_um $clock_repeater
if {[llength $clock_advances]} {
    estimate_parasitics -placement
    advance_flop_clocks $clock_advances
}
# Size up the drivers of clock nets whose loads see more than 50 ps of slew,
# to keep the kit's 60 ps bar on routed wires (flow/macro_clocks.tcl)
size_clock_drivers 50
detailed_placement
read_constraints $sdc_func
timed repair_design {
    estimate_parasitics -placement
    repair_design
}
timed repair_timing {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $cts_setup_margin_ps
    repair_hold $hold_margin_ps
    detailed_placement
    check_placement -verbose
}

check_constraints
estimate_parasitics -placement
source $root/flow/report.tcl
report_stage cts

write_db $out/4_cts.odb
write_def $out/4_cts.def
