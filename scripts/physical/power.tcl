# Vectorless instance power

set root [pwd]
set database $::env(POWER_DB)
set sdc $::env(POWER_SDC)
set activity $::env(POWER_ACTIVITY)
set output $::env(POWER_OUT)
source $root/flow/libs.tcl

proc fail {message} {
    puts "POWER-ERROR: $message"
    exit 1
}

foreach path [list $database $sdc] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

# Load the layout with typical views, as the sign-off power figure is taken at the typical corner
read_db $database
set block [ord::get_db_block]
foreach lib [stdcell_libs TT] {
    read_liberty $lib
}
set macro_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [file exists $lib_dir/$master.lib] && $master ni $macro_masters} {
        lappend macro_masters $master
        read_liberty $lib_dir/$master.lib
    }
}
if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Drive every primary input and register output at the stated toggle rate and
# let the timer carry it through the logic. Clock nets toggle at their clock.
set_power_activity -input -activity $activity -duty 0.5
set register_outputs [get_pins -quiet -of_objects [all_registers -cells] -filter "direction == output"]
if {![llength $register_outputs]} {
    fail "no register outputs found in $database"
}
set_power_activity -pins $register_outputs -activity $activity -duty 0.5

# Hold the tie cells' outputs still. Left to the propagation, one TIEHI that
# drives the banks' write masks drew 144 uW, all at one point of the grid.
set tie_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ TIE*"] -filter "direction == output"]
if {[llength $tie_outputs]} {
    set_power_activity -pins $tie_outputs -activity 0 -duty 1
}
foreach clock [all_clocks] {
    puts [format "POWER: clock %s period %.1f ps" [get_name $clock] [get_property $clock period]]
}
puts "POWER: [llength $register_outputs] register outputs at $activity toggles a cycle"
report_power

# Write each instance
set handle [open $output.partial w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
set total 0.0
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    set values [sta::instance_power $inst $scene]
    if {[llength $values] != 4} {
        fail "no power for [get_full_name $inst]"
    }
    puts $handle [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$values] \t]
    set total [expr {$total + [lindex $values 3]}]
    incr count
}
puts $handle "end\t$count"
close $handle
file rename -force $output.partial $output
puts [format "POWER: %d instances, %.3f mW, written to %s" $count [expr {1e3 * $total}] $output]
