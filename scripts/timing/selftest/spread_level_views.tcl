# Database and timing models of the model spread test level
set root [pwd]
set out $::env(SPREAD_TEST_OUT)
file mkdir $out
source $root/flow/libs.tcl
source $root/flow/view_constraints.tcl

proc fail {message} {
    puts "SPREAD-ERROR: $message"
    exit 1
}

# Link the netlist once and keep it as the level's database
if {$::env(SPREAD_TEST_STEP) eq "database"} {
    read_lef $tech_lef
    foreach lef [stdcell_lefs] {
        read_lef $lef
    }
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [stdcell_libs TT] {
        read_liberty $lib
    }
    read_verilog $root/scripts/timing/selftest/spread_level.v
    link_design spread_level
    write_db $out/final.odb
    puts "spread test: wrote $out/final.odb"
    exit 0
}

# Write the model of one corner as flow/handoff_views.tcl does
set corner $::env(SPREAD_TEST_CORNER)
read_db $out/final.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [stdcell_libs [dict get {slow SS typical TT fast FF} $corner]] {
    read_liberty $lib
}
set view_sdc $out/spread_level_views.sdc
write_view_constraints $root/scripts/timing/selftest/spread_level_func.sdc $view_sdc scripts/timing/selftest/spread_level_views.tcl
set ::clock_tree_built 1
read_sdc $view_sdc
write_timing_model -library_name spread_level_$corner $out/spread_level_$corner.lib
puts "spread test: wrote $out/spread_level_$corner.lib"
