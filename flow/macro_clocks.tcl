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

# Centre of a pin or port box, in dbu
proc box_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Location of a net's driver, an instance pin or a port
proc clock_driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [box_centre $driver]
    }
    foreach bterm [$net getBTerms] {
        return [box_centre $bterm]
    }
    return {}
}

# Drive loads of a clock net through a chain of repeaters spaced at most
# max_um along the way from the driver to the loads' centre, horizontal leg
# first, and return the repeaters
proc repeat_clock_wire {net loads max_um master prefix} {
    set location [clock_driver_location $net]
    if {![llength $location] || ![llength $loads]} {
        return {}
    }
    lassign $location start_x start_y
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [box_centre $load] x y
        incr sum_x $x
        incr sum_y $y
    }
    set end_x [expr {$sum_x / [llength $loads]}]
    set end_y [expr {$sum_y / [llength $loads]}]
    set leg_x [expr {$end_x - $start_x}]
    set leg_y [expr {$end_y - $start_y}]
    set length [expr {abs($leg_x) + abs($leg_y)}]
    set count [expr {int(ceil(double($length) / [ord::microns_to_dbu $max_um])) - 1}]
    if {$count < 1} {
        return {}
    }

    set db_block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master]
    set repeaters {}
    set input $net
    for {set step 1} {$step <= $count} {incr step} {
        # Walk the L-shaped path to the next point
        set along [expr {double($length) * $step / ($count + 1)}]
        if {$along <= abs($leg_x)} {
            set x [expr {$start_x + ($leg_x < 0 ? -$along : $along)}]
            set y $start_y
        } else {
            set rest [expr {$along - abs($leg_x)}]
            set x $end_x
            set y [expr {$start_y + ($leg_y < 0 ? -$rest : $rest)}]
        }
        set repeater [odb::dbInst_create $db_block $buffer_master ${prefix}_$step]
        set output [odb::dbNet_create $db_block ${prefix}_net_$step]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $input
        [$repeater findITerm Y] connect $output
        $repeater setLocation [expr {int($x)}] [expr {int($y)}]
        $repeater setPlacementStatus PLACED
        lappend repeaters $repeater
        set input $output
    }
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    return $repeaters
}

# Take a chain of repeaters out again and drive its loads from the net ahead
# of the chain
proc remove_clock_repeaters {repeaters} {
    if {![llength $repeaters]} {
        return
    }
    set head [[[lindex $repeaters 0] findITerm A] getNet]
    set tail [[[lindex $repeaters end] findITerm Y] getNet]
    set loads [lmap iterm [$tail getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    foreach load $loads {
        $load disconnect
        $load connect $head
    }
    foreach repeater $repeaters {
        set output [[$repeater findITerm Y] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
    }
}

# Split every node of the tree that drives more than max_loads clock buffers
# into four: a buffer of the node's master for each quarter of its loads, by
# x and then by y, at the quarter's centre. The builder leaves levels of its
# H-tree unbuffered, so that a node drives 16 buffers over up to 38 um, and
# their inputs reached 60 to 85 ps of slew (a tree trial on run 041's
# placement). Every such node is split, whatever its slew, so that each of
# its paths gains the same level: split only where the slew was over 50 ps
# (run 045), one branch of the register tree came 60 ps after its neighbour.
# A node whose farthest buffer load lies more than max_span_um from its
# driver is split in two along its wider side, one buffer at each half's
# centre: the register tree's first level drove four buffers 49 um away at
# 60.9 ps from a BUFx24, the top of the driver ladder (a tree trial of
# c092732). The span of a level is the same at each of its nodes, so the
# level gains a buffer in every branch.
proc split_wide_clock_nodes {max_loads max_span_um} {
    set max_span [ord::microns_to_dbu $max_span_um]
    set db_block [ord::get_db_block]
    set splits {}
    foreach net [$db_block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set loads {}
                break
            }
            lappend loads [list $iterm {*}[box_centre $iterm]]
        }
        if {[llength $loads] > $max_loads} {
            lappend splits [list $net [$driver getInst] $loads 4]
            continue
        }
        if {[llength $loads] < 2} {
            continue
        }
        lassign [box_centre $driver] driver_x driver_y
        set span 0
        foreach load $loads {
            set span [expr {max($span, abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y))}]
        }
        if {$span > $max_span} {
            lappend splits [list $net [$driver getInst] $loads 2]
        }
    }
    foreach split $splits {
        lassign $split net driver loads parts
        set master [$driver getMaster]
        set by_x [lsort -integer -index 1 $loads]
        set half [expr {[llength $by_x] / 2}]
        set groups {}
        if {$parts == 2} {
            # Halves along the wider side
            set by_y [lsort -integer -index 2 $loads]
            set width [expr {[lindex $by_x end 1] - [lindex $by_x 0 1]}]
            set height [expr {[lindex $by_y end 2] - [lindex $by_y 0 2]}]
            set sorted [expr {$width >= $height ? $by_x : $by_y}]
            lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
        } else {
            foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
                set by_y [lsort -integer -index 2 $part]
                set quarter [expr {[llength $by_y] / 2}]
                lappend groups [lrange $by_y 0 [expr {$quarter - 1}]] [lrange $by_y $quarter end]
            }
        }
        set index 0
        foreach group $groups {
            if {![llength $group]} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            set name [$driver getName]_split_$index
            set buffer [odb::dbInst_create $db_block $master $name]
            set output [odb::dbNet_create $db_block ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $output
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr index
        }
        puts [format "FLOW-CLOCK %s: %d buffers split in %d groups" [$net getName] [llength $loads] $index]
    }
    puts "FLOW-CLOCK [llength $splits] clock nets split"
}

# Give the weak inverters that drive clock nets the drive strength of the
# named one, keeping their flavour. Synthesis left an INVx1 ahead of the
# inverted test clock's tree, at 64.7 ps of slew into its root (run 043).
# Size up the buffer that drives a clock net while a load of the net sees
# more slew than max_slew_ps on estimated wires, a step at a time along the
# first flavour's ladder, for up to three passes. The tree's root buffers
# (BUFx12) drove eight gated-tree buffers at up to 63 ps, and the register
# tree's first level five buffers 49 um away at 63 ps (a tree trial on run
# 041's placement). A step makes the driver a few ps faster; a new level
# would make its branch a buffer later.
proc size_clock_drivers {max_slew_ps} {
    set ladder {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set sized 0
    for {set pass 0} {$pass < 3} {incr pass} {
        estimate_parasitics -placement
        set steps {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUFx(\d+)} [[[$driver getInst] getMaster] getName] -> drive]} {
                continue
            }
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {$pin ne ""} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            if {$worst <= $max_slew_ps} {
                continue
            }
            # The next master up whose drive is larger
            foreach master $ladder {
                regexp {^BUFx(\d+)} $master -> step_drive
                if {$step_drive > $drive} {
                    lappend steps [list [$driver getInst] $master]
                    break
                }
            }
        }
        if {![llength $steps]} {
            break
        }
        foreach step $steps {
            lassign $step inst master
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr sized
        }
    }
    estimate_parasitics -placement
    puts "FLOW-CLOCK $sized clock buffer steps up to keep clock slew under $max_slew_ps ps"
}

# Repeat the wire from the clock port to the roots of the tree, every max_um,
# while it is common to all of them: from the port's net down a chain of
# single buffers, each net whose loads lie within max_um of their centre.
# The top's port wire ran 112 um to its roots at 231 ps of slew (run 043),
# the engine's 184 um at 82 ps (a tree trial).
# repair_clock_nets with a length limit of 45 um also buffered one of two
# symmetric branches of the engine's register tree, which put one branch 32
# ps behind the other (run 046), and 48 leaves of the top's tree in a trial.
proc repeat_clock_port_wire {max_um master} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    set limit [ord::microns_to_dbu $max_um]
    set count 0
    for {set level 0} {$level < 8} {incr level} {
        set loads [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {![llength $loads]} {
            break
        }
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [box_centre $load] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $loads]}]
        set centre_y [expr {$sum_y / [llength $loads]}]
        set spread 0
        foreach load $loads {
            lassign [box_centre $load] x y
            set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
        }
        if {$spread > $limit} {
            break
        }
        incr count [llength [repeat_clock_wire $net $loads $max_um $master clock_port_wire_$level]]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            break
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    puts "FLOW-CLOCK $count repeaters on the clock port's wire"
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
# channel was sized for. A buffer far from the driver of its net is reached
# through repeaters, which are laid again at each move: hung 86 to 106 um
# from their drivers, the macro clock buffers' inputs had up to 130 ps of
# slew (run 041 and a tree trial, at the slow corner).
proc attach_macro_clocks {pins buffer_master lead wire_max_um repeater_master} {
    set db_block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set macros {}
    foreach iterm $pins {
        dict lappend macros [$iterm getInst] $iterm
    }
    set hookups {}
    set chains {}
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
        set repeaters [repeat_clock_wire $source_net [list [$buffer findITerm A]] $wire_max_um \
            $repeater_master clock_macro_${index}_repeater_0]
        lappend hookups [list $macro $buffer [lindex $clock_pins 0] $flops $index]
        dict set chains $buffer $repeaters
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
            lassign $hookup macro buffer clock_pin flops index
            if {$buffer in $settled} {
                continue
            }
            set target 1e9
            foreach flop $flops {
                set target [expr {min($target, [clock_arrival [$flop findITerm CLK]])}]
            }
            set target [expr {$target - $lead}]
            set arrival [clock_arrival $clock_pin]
            set repeaters [dict get $chains $buffer]
            set source_net [[$buffer findITerm A] getNet]
            if {[llength $repeaters]} {
                set source_net [[[lindex $repeaters 0] findITerm A] getNet]
            }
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
            remove_clock_repeaters $repeaters
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $parent_net
            dict set chains $buffer [repeat_clock_wire $parent_net [list [$buffer findITerm A]] $wire_max_um \
                $repeater_master clock_macro_${index}_repeater_[expr {$round + 1}]]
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
# squares of max_um, and each group gets a buffer at its centre. A buffer
# farther than wire_max_um from the driver is reached through repeaters: one
# hung 105 to 116 um from its driver had 81 to 93 ps of slew (tree trials,
# run 046).
proc split_long_clock_leaves {max_um buffer_master wire_max_um repeater_master} {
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
        set input_net [[$buffer findITerm A] getNet]
        repeat_clock_wire $input_net [list [$buffer findITerm A]] $wire_max_um $repeater_master \
            clock_leaf_split_${index}_repeater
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
