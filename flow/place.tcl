# Placement stage
source [file join [file dirname [info script]] common.tcl]
source $root/flow/checks.tcl
source $root/flow/port_registers.tcl

load_stage $out/2_floorplan.odb slow $sdc_func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Seed the port registers of hardened blocks along their pins
set port_registers {}
if {[llength $hard_blocks]} {
    set port_registers [seed_port_registers $port_register_band $port_register_columns]
}

# Place globally with the pins fixed
timed global_placement {
    global_placement -density $place_density -pad_left 1 -pad_right 1
}
release_port_registers $port_registers

# Drop the floorplan's placement blockages once the global placer has kept
# cells out of them. The taps and end caps inside them would fail the
# legality check, and later legalization moves cells by only a few sites.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Stitch the chains by location
timed scan_stitch {
    source $root/flow/scan_stitch.tcl
}

# Buffer the scan ports, and give scan_en and scan_mode trees of their own
timed scan_ports {
    source $root/flow/scan_enable.tcl
}

# Buffer ports and repair slew, capacitance and fanout
timed repair_design {
    estimate_parasitics -placement
    buffer_ports -inputs -outputs
    repair_design
}

# Apply the block's own repairs
timed block_eco {
    source $root/flow/$block/eco.tcl
}

# Legalize
timed detailed_placement {
    detailed_placement
    optimize_mirroring
    check_placement -verbose
}

# Check and report
check_constraints
estimate_parasitics -placement
source $root/flow/report.tcl
report_stage place

write_db $out/3_place.odb
write_verilog $out/3_place.v
write_def $out/3_place.def
