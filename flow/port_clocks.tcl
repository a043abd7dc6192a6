# Port register clock trees
#
# The registers on a level's side of its ports hang on a tree of their own:
# a binary tree whose every node sits midway between its two children, so
# that each register sees the same number of buffers and nearly the same
# wire. The tree builder spread an engine's 438 port registers over 33.6 ps
# (run 041, at the tree stage), and the project's port skew check allows 25
# ps for both sides of the edge together.

# List the registers that the level's own ports reach, as the project's port
# skew check traces them: those in the fan-in of each output and the fan-out
# of each input, other than the ports that the check skips and the clock
# and test ports. Registers behind a clock gate are left out, since moving
# their clock pins would take the gate away.
proc own_port_registers {skip_ports} {
    set registers {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        regsub {\[\d+\]$} $name {} bus
        if {$bus in $skip_ports} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -flat -endpoints_only]
        } else {
            set pins [get_fanin -to $port -flat -startpoints_only]
        }
        foreach pin $pins {
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
                continue
            }
            lappend registers $inst
        }
    }
    set ungated {}
    set gated 0
    foreach register [lsort -unique $registers] {
        set iterm [$register findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[ungated_clock [$iterm getNet]]} {
            lappend ungated $register
        } else {
            incr gated
        }
    }
    puts "FLOW-CLOCK [llength $ungated] port registers on the ungated clock, $gated behind clock gates"
    return $ungated
}

# Take the port registers' clock pins off their net before the tree builder,
# so that it builds the other registers' tree without them
proc detach_port_registers {registers} {
    set pins {}
    foreach register $registers {
        set iterm [$register findITerm CLK]
        $iterm disconnect
        lappend pins $iterm
    }
    return $pins
}

# Create a clock buffer at a point in dbu, driving a new net, its input on
# a net or free
proc port_clock_buffer {master name input x y} {
    set db_block [ord::get_db_block]
    set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $db_block ${name}_net]
    $net setSigType CLOCK
    if {$input ne ""} {
        [$buffer findITerm A] connect $input
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Centre of a list of instance pins or instances, in dbu
proc pins_centre {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        set box [$item getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Build one node of the port tree over a list of clock pins and return its
# buffer. A node with more than max_loads pins splits them in halves along
# the longer side of their bounding box, builds both halves, and sits midway
# between their two buffers; every leaf is then as deep as every other.
proc port_tree_node {pins max_loads buffer_master leaf_master name} {
    if {[llength $pins] <= $max_loads} {
        lassign [pins_centre $pins] x y
        set buffer [port_clock_buffer $leaf_master $name {} $x $y]
        set net [[$buffer findITerm Y] getNet]
        foreach pin $pins {
            $pin connect $net
        }
        return $buffer
    }
    set xs [lmap pin $pins {set box [$pin getBBox]; $box xMin}]
    set ys [lmap pin $pins {set box [$pin getBBox]; $box yMin}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap pin $pins {
        set box [$pin getBBox]
        list [expr {$axis ? [$box yMin] : [$box xMin]}] $pin
    }]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {([llength $sorted] + 1) / 2}]
    set first [port_tree_node [lrange $sorted 0 [expr {$half - 1}]] $max_loads $buffer_master $leaf_master ${name}_0]
    set second [port_tree_node [lrange $sorted $half end] $max_loads $buffer_master $leaf_master ${name}_1]
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    set buffer [port_clock_buffer $buffer_master $name {} [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set net [[$buffer findITerm Y] getNet]
    [$first findITerm A] connect $net
    [$second findITerm A] connect $net
    return $buffer
}

# The clock nets from the clock port down the ungated tree to a register's
# leaf, in order
proc clock_path_nets {register} {
    set nets {}
    set net [[$register findITerm CLK] getNet]
    for {set level 0} {$level < 32} {incr level} {
        set nets [linsert $nets 0 $net]
        if {[llength [$net getBTerms]]} {
            return $nets
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

# Mean clock arrival over a list of clock pins, in ps
proc mean_pin_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Hang the detached port registers on a tree of their own, then tap it into
# the ungated tree's trunk where the port registers come nearest the mean of
# every other flop without passing it, and delay the tap a buffer at a time
# while they are early by more than half a buffer. The taps are the nets on
# the clock path of a flop of the register tree, above its leaf.
proc attach_port_registers {pins max_loads buffer_master leaf_master delay_master} {
    if {![llength $pins]} {
        return
    }
    estimate_parasitics -placement
    set target [mean_flop_clock *]
    set root [port_tree_node $pins $max_loads $buffer_master $leaf_master clock_port_tree]
    set root_input [$root findITerm A]

    # The trunk, from a flop on the ungated register tree
    set reference NULL
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [string match *clk_regs* [[$iterm getNet] getName]]} {
            set reference $inst
            break
        }
    }
    if {$reference eq "NULL"} {
        fail "no flop on the register tree to find the trunk from"
    }
    # The path from the clock port to the reference flop's leaf, whose
    # nets above the leaf are the taps to choose from
    set path [lrange [clock_path_nets $reference] 0 end-1]
    if {![llength $path]} {
        fail "no clock path from the port to [$reference getName]"
    }

    # The port tree's own delay, from the port's net; then the deepest net
    # of the path from which the port registers are not later than the
    # other flops
    $root_input connect [lindex $path 0]
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set tree_delay [expr {[mean_pin_arrival $pins] - [clock_arrival $root_input]}]
    set tap [lindex $path 0]
    foreach net [lrange $path 1 end] {
        set load NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && $iterm ne $root_input} {
                set load $iterm
                break
            }
        }
        if {$load eq "NULL" || [clock_arrival $load] + $tree_delay > $target} {
            break
        }
        set tap $net
    }
    $root_input disconnect
    $root_input connect $tap
    estimate_parasitics -placement
    puts [format "FLOW-CLOCK port tree of %d registers, %.1f ps deep, tapped at %s: %.1f ps, every other flop %.1f ps" \
        [llength $pins] $tree_delay [$tap getName] [mean_pin_arrival $pins] $target]

    # Delay the tap while the port registers are early
    for {set step 0} {$step < 16} {incr step} {
        set before [mean_pin_arrival $pins]
        set input_net [$root_input getNet]
        lassign [$root getLocation] x y
        set delay [port_clock_buffer $delay_master clock_port_tree_delay_$step $input_net $x $y]
        $root_input disconnect
        $root_input connect [[$delay findITerm Y] getNet]
        detailed_placement
        estimate_parasitics -placement
        set after [mean_pin_arrival $pins]
        set buffer_delay [expr {$after - $before}]
        if {$target - $before < $buffer_delay / 2} {
            $root_input disconnect
            $root_input connect $input_net
            set delay_net [[$delay findITerm Y] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            estimate_parasitics -placement
            break
        }
        puts [format "FLOW-CLOCK port tree delayed by %s: %.1f ps" [$delay getName] $after]
    }
    set arrivals [lmap pin $pins {clock_arrival $pin}]
    puts [format "FLOW-CLOCK port registers at %.1f ps (%.1f to %.1f), every other flop %.1f ps" \
        [mean_pin_arrival $pins] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
}
