# Routing layers from global routing on. Clock nets take M4 and above
# unless the block names a range of its own in clock_routing_layers.
proc set_stage_routing_layers {} {
    global min_routing_layer max_routing_layer clock_routing_layers
    set clock_layers M4-$max_routing_layer
    if {[info exists clock_routing_layers]} {
        set clock_layers $clock_routing_layers
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
}
