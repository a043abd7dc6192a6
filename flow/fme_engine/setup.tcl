# Engine partition settings

# Design
set design fme_engine
set parameters {LANES 4}
set macro_masters {fakeregfile_128x64 fakeram7_128x64}
set hard_blocks {}

# Synthesis
set abc_period_ps 888

# Floorplan
set die_width 71.0
set die_height 142.0
set core_margin 1.08
set target_utilization 0.54
set macro_halo 1.0
set bank_channel 14.0
set bank_row_gap 24.0
set pair_gap 8.0
set mouth_depth 3.0

# Pins and layers
set pin_side east
set pin_layer M4
set pin_pitch 0.24
set min_routing_layer M2
set max_routing_layer M6
set supply_pin_layer M6

# Power grid: the core's M5 and M6 straps, and M5 over the memories
set core_m5_width 0.12
set core_m5_pitch 2.7
set core_m6_width 0.288
set core_m6_pitch 5.4
set memory_m5_width 0.12
set memory_m5_pitch 2.4

# Scan
set scan_chains 24
set scan_max_length 400
set scan_balance 0.02
set scan_first_port 0

# Timing
set sdc_func constraints/fme_engine_func.sdc
set place_density 0.70

# Routing
set routing_adjustment 0.25
set hold_margin_ps 10

# Repair
set cts_setup_margin_ps 20
set trim_register_tree 1
# Clock tree: split leaves longer than this, and clock these launch flops
# ahead of their leaf by at least the lead (ps). u_satd.difference_first
# selects about 960 coefficient inputs behind the coefficient clock gate,
# whose branch the tree builder clocks 118 ps ahead of the register tree;
# its own input has 486 ps of slack (run 035).
set clock_leaf_max_um 25
set clock_advances {{u_satd.difference_first$_DFF_P_ 90}}
set grt_setup_margin_ps 0
set grt_setup_passes 100
