# Unit top clock tree
source $root/flow/block_clocks.tcl

# Repeat the clock port's wire, the macro clock buffers' and the engine
# trunk's wires every 40 um
set clock_wire_max_um 40
set clock_repeater BUFx12_ASAP7_75t_L

# Detach the cache banks' and the engines' clocks
set macro_clock_pins {}
set engine_clock_pins {}
foreach iterm [detach_macro_clocks] {
    if {[[[$iterm getInst] getMaster] getName] in $hard_blocks} {
        lappend engine_clock_pins $iterm
    } else {
        lappend macro_clock_pins $iterm
    }
}

# Build the tree from the first-flavour buffers, estimating its wires on the
# lower of the clock's routing layers
set_wire_rc -clock -layer [lindex [split $clock_routing_layers -] 0]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -balance_levels -apply_ndr none -dont_use_dummy_load
# Repair the clock nets to the kit's 60 ps bar at the slow corner, so that
# the typical corner keeps a margin under it
set_max_transition -clock_path 60 [all_clocks]
repair_clock_nets
repeat_clock_port_wire $clock_wire_max_um $clock_repeater

# Give every node of the tree that drives more than 8 buffers four buffers
# of its own, one for each quarter of its loads, and every node whose
# buffers lie more than 40 um away two, one for each half
# (flow/macro_clocks.tcl)
split_wide_clock_nodes 8 40

# Hang the scan clock muxes' core legs on the core tree where the muxed
# registers meet the core registers in shift. Each mux has a leg of its own:
# placement's repair gave the tck mux's gate a clone for the reg_clk mux, and
# a single call moved only the reg_clk leg, which left the tck leg padded
# with 20 delay buffers and the TAP's registers 0.59 ns behind the core tree
# in shift (run 038). One call a mux; a second round takes out the pull that
# the other mux's registers, still padded, had on the core mean in the first.
source $root/flow/scan_clock_leg.tcl
foreach round {1 2} {
    foreach muxed_net {tck_tree reg_clk_tree} {
        estimate_parasitics -placement
        balance_scan_clock_leg [list $muxed_net] 0
    }
}

# Clock each macro 10 ps ahead of the flops that capture its data, which the
# read path needs and the macro's input hold allows
attach_macro_clocks $macro_clock_pins BUFx16f_ASAP7_75t_L 10 $clock_wire_max_um $clock_repeater

# Split the long leaves of the core tree before the engines are balanced to
# it. Split after the balance, the leaves put 36 to 45 ps in front of some of
# the engines' port registers (run 043).
estimate_parasitics -placement
split_long_clock_leaves $clock_leaf_max_um [lindex $clock_buffers 0] $clock_wire_max_um $clock_repeater

# Size up the weak clock inverters (flow/block_clocks.tcl)
size_clock_inverters INVx4

# Clock the engines early by their insertion delay, through a trunk with
# repeaters every 40 um
attach_block_clocks $engine_clock_pins BUFx16f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L \
    [dict get $hard_block_views fme_engine insertion slow] $clock_wire_max_um $clock_repeater
