# Shared OpenROAD setup
set root [pwd]
set block $::env(BLOCK)
set out $::env(OUT)
source $root/flow/libs.tcl
source $root/flow/$block/setup.tcl

# Pin the thread count so that runs repeat
set threads 8
set_thread_count $threads

# Stop on any error from a stage script
proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

# Read the kit, the macros and any hardened block
proc read_physical {} {
    global tech_lef lef_dir macro_masters hard_blocks hard_block_views
    read_lef $tech_lef
    foreach lef [stdcell_lefs] {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $lef_dir/$master.lef
    }
    foreach master $hard_blocks {
        read_lef [dict get $hard_block_views $master lef]
    }
}

# Read Liberty for the slow corner, or for both corners
proc read_timing {corners} {
    global platform_dir lib_dir macro_masters hard_blocks hard_block_views
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    set kit_corner [dict create slow SS fast FF typical TT]
    foreach corner $corners {
        set corner_args {}
        if {[llength $corners] > 1} {
            set corner_args [list -corner $corner]
        }
        foreach lib [stdcell_libs [dict get $kit_corner $corner]] {
            read_liberty {*}$corner_args $lib
        }
        # The macros have one typical view, derated by 10% in the SDC
        foreach master $macro_masters {
            read_liberty {*}$corner_args $lib_dir/$master.lib
        }
        foreach master $hard_blocks {
            read_liberty {*}$corner_args [dict get $hard_block_views $master lib $corner]
        }
    }
}

# Read a constraint file and refuse any warning, such as a name that matches nothing
proc read_constraints {sdc} {
    set ::constraint_warnings {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        lappend ::constraint_warnings "STA-$id $message"
        ::sta::sta_warn_plain $id $message
    }
    set status [catch {read_sdc $sdc} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$status} {
        fail "$sdc: $result"
    }
    if {[llength $::constraint_warnings]} {
        fail "$sdc gave [llength $::constraint_warnings] warnings: [join $::constraint_warnings {; }]"
    }
}

# Set wire parasitics for estimates before routing
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform's clock estimate (51 ohm/um) is M5-like at best; use M5 itself
    set_wire_rc -clock -layer M5
}

# Load a stage database with views and constraints
proc load_stage {odb corners sdc} {
    read_db $odb
    read_timing $corners
    set_dont_use $::dont_use_cells
    read_constraints $sdc
    set_parasitics
}

# Log the time a step takes
proc timed {label script} {
    set start [clock milliseconds]
    uplevel 1 $script
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "FLOW-TIME %-24s %8.1f s" $label $seconds]
    set handle [open $::out/times.txt a]
    puts $handle [format "%s %.1f" $label $seconds]
    close $handle
}

# Repair hold with the kit's delay cells allowed, which the dont-use list
# bars with every other weak cell. BUFx2 chains of up to seven cells, spread
# by legalization, cost the engine's input ports 137 ps of setup.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent 30
    for {set round 0} {$round < 3 && [sta::worst_slack_cmd min] < 0} {incr round} {
        repair_timing -hold -hold_margin $margin -max_buffer_percent 30
    }
    set_dont_use $delay_cells
}

