# Engine clock tree

# Repeat the clock port's wire and the macro clock buffers' input wires
# every 40 um
set clock_wire_max_um 40
set clock_repeater BUFx12_ASAP7_75t_L

# Detach the macro clocks, and the port registers' clocks for a tree of
# their own (flow/port_clocks.tcl)
set macro_clock_pins [detach_macro_clocks]
set port_clock_pins [detach_port_registers [own_port_registers {clk rst_n scan_mode scan_en scan_in scan_out}]]

# Build the tree from the first-flavour buffers on M5 and above. Balancing
# levels across the clock gates cut the spread of flop arrivals from 146 to
# 110 ps and its deviation by half; sink clustering, which spread them, is off.
set_wire_rc -clock -layer M5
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

# Clock each macro 10 ps ahead of the flops that capture its data, which the
# read path needs and the macro's input hold allows
attach_macro_clocks $macro_clock_pins BUFx16f_ASAP7_75t_L 10 $clock_wire_max_um $clock_repeater
