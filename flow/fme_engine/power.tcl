# Engine power grid
set db_block [ord::get_db_block]

# Tie every supply pin to VDD and VSS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2, an M5/M6 mesh, and the M6 straps as
# the supply pins that the top reaches from M7. M5 runs at half the M6 pitch,
# because at 5.4 um the rails that end at a memory's halo ran up to 5 um to
# the next strap, and the clock buffers there dropped 5.5 mV.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $core_m5_width -spacing 0.072 -pitch $core_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $core_m6_width -spacing 0.096 -pitch $core_m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Build the memory grid by master, wherever the macros stand: M5 straps spread
# evenly over each macro cross all of its M4 supply pins and the core's M6
# straps. The core's own M5 stops at the halo, so the macro current no longer
# shares the two core straps that happened to cross it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width $memory_m5_width \
    -spacing [expr {$memory_m5_pitch / 2 - $memory_m5_width}] -pitch $memory_m5_pitch -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen
