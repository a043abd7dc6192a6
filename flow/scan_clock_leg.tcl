# Scan clock mux balance

# Clock arrival at a pin in ps, or nothing where the clock does not reach it
proc leg_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        return $arrival
    }
    return ""
}

# Follow a net up through buffers to the gate or port that drives it
proc net_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list gate $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# List the register clock pins below a clock net, through buffers,
# inverters and clock gates
proc clock_sinks {net} {
    set sinks {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                    lappend next [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [leg_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Hang the core clock leg of the scan clock muxes on the core tree at the
# height that clocks the muxed registers with the core registers in shift.
# Under the functional constraints the tree builder sees no path through the
# muxes and pads their leg with delay buffers, which left the reg_clk and tck
# trees 0.67 ns behind the core tree at SS in shift (run 031).
proc balance_scan_clock_leg {muxed_nets held_value} {
    set db_block [ord::get_db_block]
    set_case_analysis 1 [get_ports scan_mode]

    # Find the leg: the input, fed from the clk port through buffers alone,
    # of the gate ahead of the mux
    set mux [[[$db_block findNet [lindex $muxed_nets 0]] getFirstOutput] getInst]
    set leg NULL
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [net_source [$iterm getNet]] kind gate
        if {$kind ne "gate"} continue
        foreach input [$gate getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [net_source [$input getNet]] eq {port clk}} {
                set leg $input
            }
        }
    }
    if {$leg eq "NULL"} {
        fail "no core clock leg found ahead of [$mux getName]"
    }

    # Compare the muxed registers with the rest
    set muxed {}
    foreach name $muxed_nets {
        lappend muxed {*}[clock_sinks [$db_block findNet $name]]
    }
    set muxed_names [lmap pin $muxed {get_full_name $pin}]
    set core {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [get_full_name $pin] in $muxed_names || [leg_arrival $pin] eq ""} {
            continue
        }
        lappend core $pin
    }
    set leg_pin [get_pins [[$leg getInst] getName]/[[$leg getMTerm] getName]]
    set below [expr {[mean_arrival $muxed] - [leg_arrival $leg_pin]}]
    set target [expr {[mean_arrival $core] - $below}]
    puts [format "FLOW-CLOCK %d muxed registers at %.1f ps, %d others at %.1f ps" \
        [llength $muxed] [mean_arrival $muxed] [llength $core] [mean_arrival $core]]

    # Pick the net on the way up the tree that arrives nearest the target
    set net [$leg getNet]
    set best $net
    set best_error 1e9
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set arrival [leg_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]]]
        if {$arrival ne "" && abs($arrival - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($arrival - $target)}]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    puts [format "FLOW-CLOCK scan clock leg %s/%s moved from %s to %s, %.1f ps from the target" \
        [[$leg getInst] getName] [[$leg getMTerm] getName] [[$leg getNet] getName] [$best getName] $best_error]
    set old_net [$leg getNet]
    $leg disconnect
    $leg connect $best

    # Remove the delay buffers that drive nothing now
    set removed 0
    set net $old_net
    while {$net ne "NULL" && ![llength [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    puts "FLOW-CLOCK removed $removed buffers from the old leg"
    set_case_analysis $held_value [get_ports scan_mode]
}
