# Global routing stage
source [file join [file dirname [info script]] common.tcl]
source $root/flow/checks.tcl

set ::clock_tree_built 1
load_stage $out/4_cts.odb {slow fast} $sdc_func
source $root/flow/routing_layers.tcl
set_stage_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
# Leave more of M4 and above to the router, since M2 and M3 carried 49% and
# 60% of their tracks on the engine and the layers above only a third
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15

# Route globally
timed global_route {
    pin_access
    # Route without timing weights, which recomputed every slack in each
    # maze pass and stalled the engine for 20 minutes. A few overflows are
    # left to the detailed router: the engine kept 45 after 50 passes.
    global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 30 \
        -critical_nets_percentage 0 -allow_congestion -verbose
}

# Repair on global-route parasitics before the detailed route: slew,
# capacitance and fanout, then setup, then hold. Buffers that a repair after
# the detailed route adds are routed as detours (runs 029, 031).
timed repair_design {
    estimate_parasitics -global_routing
    repair_design
}
timed repair_setup {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $grt_setup_margin_ps -max_passes $grt_setup_passes
}
# Repair hold in calls of its own. A first call stopped after 264 of 4,613
# endpoints (RSZ-0064), and a second one cleared them.
timed repair_hold {
    estimate_parasitics -global_routing
    repair_hold $hold_margin_ps
}

# Legalize the repaired cells and route their nets again
timed incremental_route {
    global_route -start_incremental
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt
}

# Check and report
check_constraints
estimate_parasitics -global_routing
source $root/flow/report.tcl
report_stage grt

write_db $out/5_1_grt.odb
