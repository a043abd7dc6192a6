# Stage checks

# Fail on a macro that is unplaced, rotated, off the die, off grid or overlapping
proc check_macros {} {
    set db_block [ord::get_db_block]
    set die [$db_block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    set errors 0
    foreach inst [$db_block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            puts "FLOW-ERROR: macro $name is not fixed"
            incr errors
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            puts "FLOW-ERROR: macro $name is placed [$inst getOrient]; its M4 pins need R0, R180, MX or MY"
            incr errors
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "FLOW-ERROR: macro $name lies outside the die"
            incr errors
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "FLOW-ERROR: macro $name is off the manufacturing grid"
            incr errors
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "FLOW-ERROR: macro $name overlaps $other"
                incr errors
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$errors} {
        fail "$errors macro placement errors"
    }
    puts "FLOW-CHECK [expr {[llength $boxes] / 2}] macros legal"
}

# Fail on a supply pin that is not on its net, or a grid that does not reach every cell
proc check_supplies {} {
    set db_block [ord::get_db_block]
    set errors 0
    foreach inst [$db_block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "FLOW-ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected to a $type net"
                incr errors
            }
        }
    }
    if {$errors} {
        fail "$errors unconnected supply pins"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} result]} {
            fail "the $net grid does not reach every cell: $result"
        }
    }
    puts "FLOW-CHECK supplies connected"
}

# Fail on an unconstrained endpoint, an unclocked register, a port without a
# delay or a loop. Registers that see more than one clock are listed only,
# because the scan clock muxes of the top are logic gates until the clock tree
# stage, where they are judged again.
proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
            -loops -generated_clocks]} {
        fail "the constraints leave timing checks out"
    }
    check_setup -multiple_clock
    puts "FLOW-CHECK every endpoint constrained"
}
