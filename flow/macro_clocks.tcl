# Macro clock hookup

# Take every macro clock pin off its net and return the pins. Left on the net,
# the tree builder gives the macros a tree of their own, clocked well ahead of
# the flops, which costs hundreds of hold buffers at the macros' inputs.
proc detach_macro_clocks {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend pins $iterm
                $iterm disconnect
            }
        }
    }
    return $pins
}

# List the flops that a pin reaches, through gates, up to a depth
proc reached_flops {iterm depth} {
    set flops {}
    set seen {}
    set frontier [list $iterm]
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach pin $frontier {
            set net [$pin getNet]
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    lappend flops $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next $output
                    }
                }
            }
        }
        set frontier [lrange $next 0 255]
    }
    return [lsort -unique $flops]
}

# Find the clock net to hang a macro on, for a flop that captures its data.
# For a flop on the ungated tree this is the net above its leaf buffer. For a
# flop behind a clock gate it is the gate's own clock input, which comes
# about one buffer ahead of the flops behind the gate.
proc capture_clock_net {flop} {
    set net [[$flop findITerm CLK] getNet]
    set passed 0
    for {set level 0} {$level < 16} {incr level} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$inst findITerm CLK] getNet]
        }
        if {![string match BUF* $master]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
        incr passed
        if {$passed == 1 && [ungated_clock $net]} {
            return $net
        }
    }
    return NULL
}

# Tell whether a clock net reaches the clock port through buffers alone. A
# macro must never hang on a branch behind a clock gate.
proc ungated_clock {net} {
    for {set level 0} {$level < 32} {incr level} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Clock arrival at a pin, in ps, after a timing update
proc clock_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Give each macro a clock buffer of its own near its clock pin. The buffer
# starts on the net above the leaf of the nearest flop that captures the
# macro's data, and moves up the tree, a level at a time, while the macro is
# clocked later than the earliest of those flops less the lead. The read path
# then keeps its cycle, and the flops that drive the macro's inputs are not
# clocked before it, so their hold needs only the few buffers that the pin
# channel was sized for.
proc attach_macro_clocks {pins buffer_master lead} {
    set db_block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set macros {}
    foreach iterm $pins {
        dict lappend macros [$iterm getInst] $iterm
    }
    set hookups {}
    set index 0
    dict for {macro clock_pins} $macros {
        set name [$macro getName]
        set pin_box [[lindex $clock_pins 0] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

        # Find the flops that capture the macro's data
        set flops {}
        foreach iterm [$macro getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend flops {*}[reached_flops $iterm 10]
            }
        }
        set flops [lsort -unique $flops]
        set source_net NULL
        set best_distance 1e18
        foreach flop $flops {
            set net [capture_clock_net $flop]
            if {$net eq "NULL" || ![ungated_clock $net]} {
                continue
            }
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set source_net $net
            }
        }
        if {$source_net eq "NULL"} {
            fail "no flop with an ungated clock captures the data of $name"
        }

        # Create the buffer and its net, and place the buffer just outside
        # the halo on the side of the clock pin
        set buffer [odb::dbInst_create $db_block $master clock_macro_$index]
        set net [odb::dbNet_create $db_block clock_macro_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $net
        foreach iterm $clock_pins {
            $iterm connect $net
        }
        set box [$macro getBBox]
        set offset [ord::microns_to_dbu [expr {$::macro_halo + 0.5}]]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {[$box xMin] - $offset - [$master getWidth]}]
        } else {
            set x [expr {[$box xMax] + $offset}]
        }
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        lappend hookups [list $macro $buffer [lindex $clock_pins 0] $flops]
        incr index
    }
    global_connect

    # Move each buffer up the tree while its macro is late
    estimate_parasitics -placement
    report_worst_slack -max
    set settled {}
    for {set round 0} {$round < 6} {incr round} {
        set moved 0
        foreach hookup $hookups {
            lassign $hookup macro buffer clock_pin flops
            if {$buffer in $settled} {
                continue
            }
            set target 1e9
            foreach flop $flops {
                set target [expr {min($target, [clock_arrival [$flop findITerm CLK]])}]
            }
            set target [expr {$target - $lead}]
            set arrival [clock_arrival $clock_pin]
            set source_net [[$buffer findITerm A] getNet]
            set driver [$source_net getFirstOutput]
            puts [format "FLOW-CLOCK %s from %s at %.1f ps, target %.1f ps" \
                [$macro getName] [$source_net getName] $arrival $target]
            if {$arrival <= $target || $driver eq "NULL" || [llength [$source_net getBTerms]]} {
                lappend settled $buffer
                continue
            }
            set parent_net [[[$driver getInst] findITerm A] getNet]
            if {$parent_net eq "NULL" || ![ungated_clock $parent_net]} {
                lappend settled $buffer
                continue
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $parent_net
            incr moved
        }
        if {!$moved} {
            break
        }
        estimate_parasitics -placement
    }
}

# Mean clock arrival of the flops, all of them or those on nets that match
# a pattern, in ps at the loaded corner that is latest
proc mean_flop_clock {pattern} {
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match $pattern [[$iterm getNet] getName]]} {
            continue
        }
        set total [expr {$total + [clock_arrival $iterm]}]
        incr count
    }
    if {!$count} {
        fail "no flop on a clock net that matches $pattern"
    }
    return [expr {$total / $count}]
}

# Remove the delay buffers that the tree builder puts ahead of its register
# tree, one at a time from the register tree's end, while the registers on
# that tree are clocked later than the mean of every flop by more than half a
# buffer. The builder balances that tree against the clock gates' branches
# coarsely, and the engine's port registers came 30 ps after the mean.
proc trim_register_tree {} {
    set db_block [ord::get_db_block]
    set head NULL
    foreach inst [$db_block getInsts] {
        if {[string match clkbuf_regs_0_* [$inst getName]]} {
            set head $inst
        }
    }
    if {$head eq "NULL"} {
        puts "FLOW-CLOCK no register tree to trim"
        return
    }
    while {1} {
        set input_net [[$head findITerm A] getNet]
        set driver [$input_net getFirstOutput]
        if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]
                || [llength [$input_net getITerms]] != 2} {
            puts "FLOW-CLOCK no delay buffer left ahead of the register tree"
            return
        }
        set buffer [$driver getInst]
        set buffer_delay [expr {[clock_arrival [$head findITerm A]] - [clock_arrival [$buffer findITerm A]]}]
        set register_mean [mean_flop_clock *clk_regs*]
        set flop_mean [mean_flop_clock *]
        puts [format "FLOW-CLOCK register tree at %.1f ps, every flop at %.1f ps, delay buffer %s %.1f ps" \
            $register_mean $flop_mean [$buffer getName] $buffer_delay]
        if {$register_mean - $flop_mean < $buffer_delay / 2} {
            return
        }
        set upstream [[$buffer findITerm A] getNet]
        [$head findITerm A] disconnect
        [$head findITerm A] connect $upstream
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $input_net
        estimate_parasitics -placement
    }
}

# Give the flops that a leaf clock net reaches from far off a buffer of their
# own. The tree builder can leave a leaf buffer tens of microns from some of
# its sinks: the engine's u_mbist.byte_mismatch flops sat 55 um from theirs,
# whose 17 ps wire brought their clock pins to 61.4 ps of slew at TT after
# routing (run 035). Sinks farther than max_um from the driver are grouped in
# squares of max_um, and each group gets a buffer at its centre.
proc split_long_clock_leaves {max_um buffer_master} {
    set db_block [ord::get_db_block]
    set limit [ord::microns_to_dbu $max_um]
    set groups {}
    foreach net [$db_block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ![$master isSequential] || ![$iterm isInputSignal]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
                continue
            }
            set key [list [$net getName] [expr {$x / $limit}] [expr {$y / $limit}]]
            dict lappend groups $key $iterm
        }
    }
    set index 0
    dict for {key iterms} $groups {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $iterms]
        set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
        set made [insert_buffer -buffer_cell $buffer_master -load_pins $pins -location $location \
            -buffer_name clock_leaf_split_$index -net_name clock_leaf_split_net_$index]
        # insert_buffer appends a number to the names that it is given
        set buffer [[ord::get_db_block] findInst [get_full_name $made]]
        if {$buffer eq "NULL"} {
            fail "split_long_clock_leaves: no instance made for $key"
        }
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        puts [format "FLOW-CLOCK leaf %s: %d sinks over %.0f um get buffer %s at %s" \
            [lindex $key 0] $count $max_um [$buffer getName] $location]
        incr index
    }
    puts "FLOW-CLOCK $index long leaves split"
}

# Clock some launch flops earlier than the tree does, for paths whose capture
# flops sit behind a clock gate that the tree builder clocks well ahead of
# the ungated registers. Each flop is hung on the ancestor net of its leaf
# whose sinks are clocked at least lead ps before the flop; the flop's own
# input paths must have the slack to give (checked after the move).
proc advance_flop_clocks {advances} {
    set db_block [ord::get_db_block]
    foreach advance $advances {
        lassign $advance name lead
        set inst [$db_block findInst $name]
        if {$inst eq "NULL"} {
            fail "advance_flop_clocks: no instance $name"
        }
        set clock_pin [$inst findITerm CLK]
        set arrival [clock_arrival $clock_pin]
        set net [$clock_pin getNet]
        set target NULL
        for {set level 0} {$level < 16} {incr level} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set input [[$driver getInst] findITerm A]
            set net [$input getNet]
            if {![ungated_clock $net]} {
                break
            }
            # The sinks of this net are clocked about when the driver's input is
            if {[clock_arrival $input] <= $arrival - $lead} {
                set target $net
                break
            }
        }
        if {$target eq "NULL"} {
            fail "advance_flop_clocks: no ungated net $lead ps ahead of $name"
        }
        $clock_pin disconnect
        $clock_pin connect $target
        estimate_parasitics -placement
        puts [format "FLOW-CLOCK %s moved to %s: %.1f -> %.1f ps" $name [$target getName] \
            $arrival [clock_arrival $clock_pin]]
    }
}
