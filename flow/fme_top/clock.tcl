# Unit top clock tree

# Detach the cache banks' clocks
set macro_clock_pins [detach_macro_clocks]

# Build the tree from the first-flavour buffers on M5 and above
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# Clock each macro 10 ps ahead of the flops that capture its data, which the
# read path needs and the macro's input hold allows
attach_macro_clocks $macro_clock_pins BUFx16f_ASAP7_75t_L 10
