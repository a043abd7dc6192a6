# Flat timing session of one mode and corner
fconfigure stdout -buffering line
set root [pwd]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set top $::env(TIMING_TOP)
set block $::env(TIMING_BLOCK)
set block_count $::env(TIMING_BLOCK_COUNT)
file mkdir $out
puts "flat timing: mode $mode, corner $corner"

proc fail {message} {
    puts "TIMING-ERROR: $message"
    exit 1
}

proc need_file {path what} {
    if {![file readable $path]} { fail "$what $path is missing" }
}

proc elapsed {} {
    return [expr {[clock seconds] - $::session_start}]
}
set session_start [clock seconds]

# Return what a command reports, and raise its error
proc capture {body} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $body} result options]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$status} { return -options $options $result }
    return $text
}

# Read the kit and macro views of the corner
source $root/flow/libs.tcl
set libs [stdcell_libs [dict get {slow SS fast FF} $corner]]
foreach master $project_macros {
    lappend libs $lib_dir/$master.lib
}
suppress_msg 1212
file mkdir $out/liberty
foreach lib $libs {
    need_file $lib Liberty
    # Drop the condition on the clock gates' falling arc. Held open by a
    # constant enable, the cell would otherwise pass no rising edge and the
    # registers behind it would go untimed.
    if {[string match *_SEQ_* [file tail $lib]]} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {[string match *ICG* $text] && !$mended} { fail "$lib has clock gates but no arc to mend" }
        set lib $out/liberty/[file tail $lib]
        set handle [open $lib w]
        puts -nonewline $handle $text
        close $handle
        puts "flat timing: $mended clock gate arcs mended in [file tail $lib]"
    }
    read_liberty $lib
}
puts "flat timing: [llength $libs] Liberty files read ([elapsed] s)"

# Link the top with every block as its netlist
need_file $::env(TIMING_BLOCK_NETLIST) "block netlist"
need_file $::env(TIMING_TOP_NETLIST) "top netlist"
read_verilog $::env(TIMING_BLOCK_NETLIST)
read_verilog $::env(TIMING_TOP_NETLIST)
if {![link_design -no_black_boxes $top]} { fail "$top does not link" }
set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == $block" *] { get_full_name $cell }]]
if {[llength $instances] != $block_count} {
    fail "$top holds [llength $instances] instances of $block, expected $block_count"
}
puts "flat timing: linked $top with $block as netlist at [join $instances {, }] ([elapsed] s)"

# Read each level's parasitics, the block's once for each instance
proc read_parasitics {spef args} {
    need_file $spef SPEF
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $handle
    if {$divider ne "/"} {
        fail "$spef uses the divider '$divider', which this session cannot read under a path"
    }
    set warnings [capture { read_spef {*}$args $spef }]
    if {[regexp -line {^Warning.*not found.*$} $warnings found]} {
        fail "$spef does not fit the netlist: $found"
    }
}
if {$::env(TIMING_TOP_SPEF) eq "none"} {
    puts "flat timing: NOTE no parasitics for $top, pin capacitance only"
} else {
    read_parasitics $::env(TIMING_TOP_SPEF)
}
if {$::env(TIMING_BLOCK_SPEF) eq "none"} {
    puts "flat timing: NOTE no parasitics for $block, pin capacitance only"
} else {
    foreach instance $instances {
        read_parasitics $::env(TIMING_BLOCK_SPEF) -path $instance
    }
}
report_parasitic_annotation > $out/parasitics.txt
puts "flat timing: parasitics read ([elapsed] s)"

# Record every clock path slew limit that the constraints set
set slew_limits {}
rename ::set_max_transition ::timing_set_max_transition
proc ::set_max_transition {args} {
    set flags [lsearch -all -inline -glob $args -*]
    set values [lsearch -all -inline -not -glob $args -*]
    if {"-data_path" ni $flags && [llength $values] == 2} {
        lassign $values slew objects
        foreach object $objects {
            if {[catch {get_property $object full_name} name]} continue
            if {[llength [get_clocks -quiet $name]] && [get_clocks -quiet $name] eq $object} {
                lappend ::slew_limits $name $slew
            }
        }
    }
    uplevel 1 [list ::timing_set_max_transition {*}$args]
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
need_file $::env(TIMING_SDC) SDC
if {[catch {read_sdc $::env(TIMING_SDC)} message]} { fail "$::env(TIMING_SDC): $message" }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_crpr_enabled 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
puts "flat timing: read [file tail $::env(TIMING_SDC)], clocks [lmap clock [all_clocks] { get_name $clock }] ([elapsed] s)"

# Give the block's macros the derate of its own constraints. The top's
# constraints name only the top's macros.
if {[info exists ::env(TIMING_BLOCK_TYPICAL_ONLY)] && $::env(TIMING_BLOCK_TYPICAL_ONLY) ne ""} {
    set typical_only [get_lib_cells $::env(TIMING_BLOCK_TYPICAL_ONLY)]
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_check $typical_only
    puts "flat timing: 10% derate on [lmap cell $typical_only { get_name $cell }]"
}

# Name the level that holds a pin
proc level_of {name} {
    foreach instance $::instances {
        if {[string first $instance/ $name] == 0} { return $instance }
    }
    return $::top
}

# Write the worst and total slack of setup and hold
proc write_slack {} {
    global out mode corner
    set handle [open $out/slack.txt w]
    foreach {check side} {setup max hold min} {
        set text [capture { report_worst_slack -$side -digits 3 }]
        if {![regexp {worst slack\M.*?(\S+)\s*$} $text -> worst]} { fail "no worst $check slack in '$text'" }
        set text [capture { report_tns -$side -digits 3 }]
        if {![regexp {tns\M.*?(\S+)\s*$} $text -> total]} { fail "no $check TNS in '$text'" }
        set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.0005]
        puts $handle "SLACK $mode $corner $check $worst $total [llength $paths]"
        puts "flat timing: $check worst $worst ps, total $total ps, [llength $paths] endpoints below zero"
    }
    close $handle
    report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $out/setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1 > $out/hold.rpt
    puts "flat timing: slack written ([elapsed] s)"
}

# Write the clocks' slew limits, then the slew at every clock network pin
proc write_slew {} {
    global out slew_limits
    set handle [open $out/clock_slew.txt w]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        if {[dict exists $slew_limits $name]} {
            puts $handle "LIMIT $name [dict get $slew_limits $name] sdc"
        } else {
            puts $handle "LIMIT $name none default"
        }
    }
    set count 0
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} continue
        set master [get_property $cell ref_name]
        foreach pin [get_pins -of_objects $cell] {
            if {![sta::is_clock $pin]} continue
            set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
            if {![llength $clocks]} { set clocks - }
            set name [get_full_name $pin]
            puts $handle "PIN [level_of $name] $name $master [get_property $pin slew_max] [join $clocks ,]"
            incr count
        }
    }
    close $handle
    puts "flat timing: $count clock network pins written ([elapsed] s)"
}

# Find the clock pin of the cell that holds a register pin
proc clock_pin {pin} {
    if {[get_property $pin is_register_clock]} { return $pin }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other direction] eq "input" && [sta::is_clock $other]} { return $other }
    }
    return "unclocked:[get_full_name $pin]"
}

# Return the rising clock arrival midway between early and late
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || abs($time) > 1e9} { return - }
    }
    return [expr {($early + $late) / 2.0}]
}

# Return the one leaf pin that drives a block port, inside or outside
proc port_driver {instance port} {
    set drivers {}
    set nets [concat [get_nets -quiet -of_objects $port] [get_nets -quiet $instance/[get_name $port]]]
    foreach pin [get_pins -quiet -of_objects $nets] {
        if {[get_property $pin is_hierarchical]} continue
        if {[get_property $pin direction] eq "output"} { lappend drivers $pin }
    }
    return [lsort -unique $drivers]
}

# Trace each block port one register deep on both sides and write the
# clock arrival of every register found
proc write_skew {} {
    global out mode corner instances
    set skip_ports [split $::env(TIMING_SKIP_PORTS)]
    set handle [open $out/port_skew.txt w]
    foreach instance $instances {
        set registers {}
        set lonely {}
        foreach port [get_pins $instance/*] {
            set port_name [get_name $port]
            regsub {\[\d+\]$} $port_name {} bus
            if {$bus in $skip_ports} continue
            set direction [get_property $port direction]
            set drivers [port_driver $instance $port]
            if {[llength $drivers] != 1} {
                lappend lonely "$port_name driven by [llength $drivers] pins"
                continue
            }

            # Registers that launch into the port's net
            set sides {}
            foreach first [get_fanin -to [lindex $drivers 0] -flat -startpoints_only] {
                if {[get_property $first is_port]} continue
                set name [get_full_name $first]
                set side [expr {[level_of $name] eq $instance ? "block" : "top"}]
                set clock [clock_pin $first]
                if {![string match unclocked:* $clock]} { dict set sides $side 1 }
                dict set registers $clock [list $side $port_name $name]
            }

            # Registers that capture from it across the edge
            foreach last [get_fanout -from [lindex $drivers 0] -flat -endpoints_only] {
                if {[get_property $last is_port]} continue
                set name [get_full_name $last]
                set side [expr {[level_of $name] eq $instance ? "block" : "top"}]
                if {($direction eq "input") != ($side eq "block")} continue
                set clock [clock_pin $last]
                if {![string match unclocked:* $clock]} { dict set sides $side 1 }
                dict set registers $clock [list $side $port_name $name]
            }
            if {![dict size $sides]} {
                lappend lonely "$port_name has no register on either side"
            } elseif {[dict size $sides] == 1} {
                lappend lonely "$port_name has registers on the [dict keys $sides] side only"
            }
        }
        # Dead ends under case analysis and tie cells end the trace too
        set found 0
        dict for {pin where} $registers {
            lassign $where side port_name name
            if {[string match unclocked:* $pin]} {
                lappend lonely "$port_name meets $name on the $side side, which has no clock"
            } else {
                puts $handle "REGISTER $mode $corner $instance $side [get_full_name $pin] [arrival $pin] $port_name"
                incr found
            }
        }
        foreach note $lonely {
            puts $handle "NOTE $instance $note"
        }
        puts "flat timing: $instance has $found port registers, [llength $lonely] notes ([elapsed] s)"
    }
    close $handle
}

# Write the endpoints that each scan input port reaches, flat, with the
# value that the mode's case analysis gives the scan enable of the flop at
# each: check-scan-in-fanout holds the scan inputs' multicycle path in the
# modes that hold scan_en at 0 to it
proc write_scanin {} {
    global out mode corner
    set handle [open $out/scan_in_fanout.txt w]
    foreach port [get_ports -quiet scan_in*] {
        set port_name [get_full_name $port]
        set count 0
        foreach end [get_fanout -from $port -flat -endpoints_only] {
            set name [get_full_name $end]
            if {[get_property $end is_port]} {
                puts $handle "END $mode $corner $port_name $name port -"
            } else {
                set enable [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/SE]
                set value [expr {[llength $enable] == 1 ? [sta::pin_sim_logic_value $enable] : "-"}]
                puts $handle "END $mode $corner $port_name $name [get_property $end lib_pin_name] $value"
            }
            incr count
        }
        puts $handle "PORT $mode $corner $port_name $count"
    }
    close $handle
    puts "flat timing: fanout of [llength [get_ports -quiet scan_in*]] scan inputs written ([elapsed] s)"
}

# Measure every step unless told otherwise
set steps {slack slew skew scanin}
if {[info exists ::env(TIMING_STEPS)]} { set steps $::env(TIMING_STEPS) }
foreach step $steps {
    if {[catch {write_$step} message]} {
        puts $::errorInfo
        fail "step $step: $message"
    }
}
puts "flat timing: SESSION DONE $mode $corner ([elapsed] s)"
