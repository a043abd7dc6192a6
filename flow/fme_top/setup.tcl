# Unit top settings

# Design
set design fme_top
set parameters {}
set macro_masters {fakeram_256x128}
set hard_blocks {fme_engine}
# The engine's views as handed off, and its insertion delay at each corner
set engine_views [expr {[info exists ::env(ENGINE_VIEWS)] ? $::env(ENGINE_VIEWS) : "handoff"}]
set hard_block_views [dict create fme_engine [dict create \
    lef $engine_views/fme_engine.lef \
    lib [dict create slow $engine_views/fme_engine_slow.lib fast $engine_views/fme_engine_fast.lib] \
    insertion [dict create slow $engine_views/insertion_slow.txt fast $engine_views/insertion_fast.txt]]]

# Synthesis
set abc_period_ps 888

# Floorplan. The die follows the engine's size: two engines and their 4 um
# gap in height, two engines and the spine in width. At a 74 um spine and a
# 10 um cache channel the global route left 2,735 overflows, most of them
# vertical, over the cache banks, in their channel and at the south pin field.
set spine_width 80.0
set engine_gap 4.0
set core_margin 1.08
set target_utilization 0.54
set macro_halo 1.0
set cache_channel 14.0
set port_register_band 12.0
set port_register_columns 4

# Pins and layers
set min_routing_layer M2
set max_routing_layer M7
# Clock nets on M6 and M7, whose wires have 40% less resistance than M4 and
# M5. On the tree of run 038, global routing on M4 to M7 put the register
# clock pins 51 ps later at the median and 95 ps later at the 90th
# percentile than the tree's estimate, and on M6 and M7 42 and 69 ps; the
# worst setup path before repair was -188.3 and -142.9 ps (trial, run 039).
set clock_routing_layers M6-M7
set supply_pin_layer M9

# Bumps and the straps under them. M8 and M9 carry no signal, so their straps
# are as wide as the layers allow (2 um), 1 um apart as the deck wants for
# any edge over 1 um long.
set bump_pitch 50.0
set bump_pad 16.0
set bump_strap_width 2.0
set bump_strap_spacing 1.0
set bump_strap_pitch 6.0
# M7 straps: dense over the engines, where no top signal runs, sparse over
# the spine, where at the dense pitch they took 45% of the M7 tracks
set engine_m7_pitch 1.35
set spine_m7_pitch 10.8
# M5 straps in the spine. At 2.7 um the clock buffers at the rows' ends
# beside the cache banks dropped 6.8 mV instead of 11.7 (sign-off's load), for
# 13% of the spine's M5 tracks instead of 6%.
set spine_m5_pitch 5.4

# Scan
set scan_chains 37
set scan_first_port 96
set scan_max_length 400
set scan_balance 0.02

# Timing
set sdc_func constraints/fme_top_func.sdc

# Let repair size the scan flops once they are placed. Every flop is an
# SDFHx1 after the swap, and the cache's tag compare started at one driving
# 16.5 fF at 168 ps of slew (run 036). Synthesis keeps them barred.
if {[llength [info commands read_db]]} {
    set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells SDF*]
    lappend dont_use_cells SDFL*
}
set place_density 0.70

# Routing
set routing_adjustment 0.25
set hold_margin_ps 10

# Repair
set cts_setup_margin_ps 20
set trim_register_tree 0
# Clock tree: split leaves longer than this; no launch flop is clocked ahead
set clock_leaf_max_um 25
set clock_advances {}
set grt_setup_margin_ps 20
set grt_setup_passes 100
