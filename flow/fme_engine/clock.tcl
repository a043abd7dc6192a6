# Engine clock tree

# Detach the macro clocks
set macro_clock_pins [detach_macro_clocks]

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

# Clock each macro 10 ps ahead of the flops that capture its data, which the
# read path needs and the macro's input hold allows
attach_macro_clocks $macro_clock_pins BUFx16f_ASAP7_75t_L 10
