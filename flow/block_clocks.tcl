# Hardened block clock hookup
source $root/flow/port_registers.tcl

# Mean clock arrival over a list of flops, in ps
proc mean_flop_arrival {flops} {
    set total 0.0
    foreach flop $flops {
        set total [expr {$total + [clock_arrival [$flop findITerm CLK]]}]
    }
    return [expr {$total / [llength $flops]}]
}

# List the flops on the level's side of a hardened block's ports: those that
# capture its outputs and those that drive its inputs. An input is traced
# back through buffers and inverters, because the kit's scan flops have only
# an inverted output; a direct driver found 71 to 79 of the 372 registers of
# an engine's ports (run 043).
proc port_flops {block} {
    set flops {}
    foreach iterm [$block getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend flops {*}[reached_flops $iterm 4]
        } else {
            lappend flops {*}[pin_registers $iterm]
        }
    }
    return [lsort -unique $flops]
}

# Create a clock buffer driving a new net, placed at a point in dbu
proc clock_buffer {master name input x y} {
    set db_block [ord::get_db_block]
    set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $db_block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Move a list of pins from their net to a new one
proc move_loads {loads net} {
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
}

# Clock the hardened blocks through a trunk of their own: a buffer at the
# root of the level's tree, one at the centre of the blocks' clock pins, and
# one beside each pin, with repeaters on the long wires between them, so
# that every block sees the same wire. Then delay either the level's own
# tree or the trunk, a buffer at a time, until the blocks' registers (their
# clock pin plus the insertion delay from their views at the slow corner)
# are clocked with the level's registers at the blocks' ports.
proc attach_block_clocks {pins buffer_master delay_master trim_master insertion_file wire_max_um repeater_master} {
    set db_block [ord::get_db_block]
    set handle [open $insertion_file]
    set insertion [lindex [split [string trim [read $handle]] \n] end]
    close $handle

    # Find the root net and the level's own tree below it. The root net is
    # where the buffered wire from the clock port first branches, so that
    # the trunk shares that wire. Started at the port, the trunk's first
    # wire ran 218 um beside the core tree's (run 043).
    set root_net [[$db_block findBTerm clk] getNet]
    while {1} {
        set tree_loads [lmap iterm [$root_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $tree_loads] != 1
                || ![string match BUF* [[[[lindex $tree_loads 0] getInst] getMaster] getName]]} {
            break
        }
        set root_net [[[[lindex $tree_loads 0] getInst] findITerm Y] getNet]
    }
    lassign [clock_driver_location $root_net] root_x root_y
    puts "FLOW-CLOCK blocks' trunk starts on [$root_net getName]"

    # Build the trunk
    set center_x 0
    set center_y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr center_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        incr center_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set trunk [clock_buffer $buffer_master clock_block_root $root_net $root_x $root_y]
    set center [clock_buffer $buffer_master clock_block_center [[$trunk findITerm Y] getNet] $center_x $center_y]
    set blocks {}
    set leaves {}
    set index 0
    foreach iterm $pins {
        set block [$iterm getInst]
        set pin_box [$iterm getBBox]
        set box [$block getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set offset [ord::microns_to_dbu 2.0]
        if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
            set x [expr {[$box xMin] - $offset - [[[ord::get_db] findMaster $buffer_master] getWidth]}]
        } else {
            set x [expr {[$box xMax] + $offset}]
        }
        set leaf [clock_buffer $buffer_master clock_block_$index [[$center findITerm Y] getNet] $x $pin_y]
        $iterm connect [[$leaf findITerm Y] getNet]
        lappend blocks [list $block $iterm [port_flops $block]]
        lappend leaves $leaf
        incr index
    }

    # Repeat the trunk's wires to the centre and to each leaf
    repeat_clock_wire [[$trunk findITerm Y] getNet] [list [$center findITerm A]] $wire_max_um \
        $repeater_master clock_block_root_repeater
    foreach leaf $leaves {
        repeat_clock_wire [[$center findITerm Y] getNet] [list [$leaf findITerm A]] $wire_max_um \
            $repeater_master [$leaf getName]_repeater
    }
    global_connect
    detailed_placement

    # Delay the later side a buffer at a time, until no block's registers
    # are clocked after the level's port registers of that block
    # A step moves one side by about 26 ps, more than the 16 ps window, and
    # the blocks spread by 8 ps: once the side to delay changes, the loop
    # stops and leaves the rest to the trims below. Without that stop it
    # took turns 16 times in run 040 and added about 210 ps to both trees,
    # which the port paths pay for in on-chip variation.
    set trunk_loads [list [$center findITerm A]]
    set last_side ""
    for {set step 0} {$step < 24} {incr step} {
        set differences [block_clock_differences $blocks $insertion]
        set latest [tcl::mathfunc::max {*}$differences]
        if {$latest <= 4.0 && $latest > -12.0} {
            break
        }
        set side [expr {$latest > 4.0 ? "level" : "blocks"}]
        if {$last_side ne "" && $side ne $last_side} {
            break
        }
        set last_side $side
        if {$side eq "level"} {
            lassign [[[lindex $tree_loads 0] getInst] getLocation] x y
            set delay [clock_buffer $delay_master clock_tree_delay_$step $root_net $x $y]
            move_loads $tree_loads [[$delay findITerm Y] getNet]
            set tree_loads [list [$delay findITerm A]]
        } else {
            set delay [clock_buffer $delay_master clock_block_delay_$step [[lindex $trunk_loads 0] getNet] $center_x $center_y]
            move_loads $trunk_loads [[$delay findITerm Y] getNet]
            set trunk_loads [list [$delay findITerm A]]
        }
        global_connect
        detailed_placement
    }

    # Delay each block that is still early on a buffer of its own
    for {set step 0} {$step < 8} {incr step} {
        set differences [block_clock_differences $blocks $insertion]
        set moved 0
        foreach entry $blocks difference $differences {
            if {$difference > -12.0} {
                continue
            }
            lassign $entry block clock_pin flops
            set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
            set leaf_input [$leaf findITerm A]
            lassign [$leaf getLocation] x y
            set delay [clock_buffer $trim_master [$block getName]_clock_delay_$step [$leaf_input getNet] $x $y]
            move_loads [list $leaf_input] [[$delay findITerm Y] getNet]
            incr moved
        }
        if {!$moved} {
            break
        }
        global_connect
        detailed_placement
    }
}

# Report, for each block, its registers' clock arrival less that of the
# level's registers at its ports, in ps
proc block_clock_differences {blocks insertion} {
    estimate_parasitics -placement
    report_worst_slack -max
    set differences {}
    foreach entry $blocks {
        lassign $entry block clock_pin flops
        set inner [expr {[clock_arrival $clock_pin] + $insertion}]
        set outer [mean_flop_arrival $flops]
        puts [format "FLOW-CLOCK %s registers at %.1f ps, port registers of the level at %.1f ps" \
            [$block getName] $inner $outer]
        lappend differences [expr {$inner - $outer}]
    }
    return $differences
}

# Give the weak inverters that drive clock nets the drive strength of the
# named one, keeping their flavour. Synthesis left an INVx1 ahead of the
# inverted test clock's tree, at 64.7 ps of slew into its root (run 043) and
# 83.2 ps in a tree trial.
proc size_clock_inverters {drive} {
    set db [ord::get_db]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^INVx[12]_(.*)$} $name -> flavour]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set master [$db findMaster ${drive}_$flavour]
        if {$master eq "NULL"} {
            fail "size_clock_inverters: no master ${drive}_$flavour"
        }
        $inst swapMaster $master
        puts "FLOW-CLOCK [$inst getName] $name -> [$master getName]"
    }
}
