# Scan chain stitch by placement
set db_block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock net back through buffers, inverters and clock gates to the
# port or the scan clock mux that roots its tree. A flop behind an odd number
# of inverters counts as a tree of its own.
proc clock_root {net} {
    set inverted 0
    while {1} {
        set root ""
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set inputs {}
        if {$driver ne "NULL"} {
            set inputs [lmap iterm [$driver getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
        }
        if {$root eq "" && $driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {$root eq "" && [llength $inputs] == 1} {
            if {[string match INV* [[$driver getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set net [[lindex $inputs 0] getNet]
            continue
        }
        if {$root eq ""} {
            set root [$net getName]
        }
        return [expr {$inverted ? "$root inverted" : $root}]
    }
}

# Collect the scan flops with their locations and clock trees. A clock net
# can reach thousands of flops, so each net is traced once.
set flops {}
set roots [dict create]
foreach inst [$db_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {![dict exists $roots $net_name]} {
        dict set roots $net_name [clock_root $clock_net]
    }
    set tree [dict get $roots $net_name]
    lappend flops [list [$inst getName] $x $y $tree]
}
set count [llength $flops]
set length [expr {int(ceil(double($count) / $scan_chains))}]
if {$length > $scan_max_length} {
    fail "$count scan flops need chains of $length, over the limit of $scan_max_length"
}

# Find the die edge of each chain's scan_out pin
set die [$db_block getDieArea]
set edges [dict create]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
    set name "scan_out\[[expr {$scan_first_port + $chain}]\]"
    set bterm [$db_block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict lappend edges $edge [list $chain $x $y]
}

# Sort flops by their distance from a die edge, nearest first
proc by_edge_distance {flops edge die} {
    set ranked {}
    foreach flop $flops {
        lassign $flop name x y
        switch $edge {
            west {set distance [expr {$x - [$die xMin]}]}
            east {set distance [expr {[$die xMax] - $x}]}
            south {set distance [expr {$y - [$die yMin]}]}
            north {set distance [expr {[$die yMax] - $y}]}
        }
        lappend ranked [list $distance $flop]
    }
    return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

# Sort flops by their distance from a point, nearest first
proc by_distance {flops x y} {
    set ranked [lmap flop $flops {
        list [expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)}] $flop
    }]
    return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

# Sort items {key x y ...} by their angle seen from a centre, measured from
# a direction
proc by_angle {items center_x center_y direction_x direction_y} {
    set ranked [lmap item $items {
        set dx [expr {[lindex $item 1] - $center_x}]
        set dy [expr {[lindex $item 2] - $center_y}]
        list [expr {atan2($direction_x * $dy - $direction_y * $dx, $direction_x * $dx + $direction_y * $dy)}] $item
    }]
    return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

# Give each edge its chains' share of the flops, those nearest to it first.
# Cut that share into one wedge a chain, fanned out from the chains' pins
# in the order of the pins along the edge. Each chain runs out along one half
# of its wedge and back along the other, and ends on the flop of that half
# nearest its scan_out pin.
set chains [lrepeat $scan_chains {}]
set remaining $flops
foreach edge [lsort [dict keys $edges]] {
    set pins [dict get $edges $edge]
    set quota 0
    foreach pin $pins {
        incr quota [lindex $sizes [lindex $pin 0]]
    }
    set ranked [by_edge_distance $remaining $edge $die]
    set share [lrange $ranked 0 [expr {$quota - 1}]]
    set remaining [lrange $ranked $quota end]

    # Fan the wedges out from a point 1 um outside the die behind the pins'
    # centre, so that every flop and pin has an angle from the inward normal
    lassign [dict get {west {1 0} east {-1 0} south {0 1} north {0 -1}} $edge] normal_x normal_y
    set center_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]) - $normal_x * [ord::microns_to_dbu 1.0]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / double([llength $pins]) - $normal_y * [ord::microns_to_dbu 1.0]}]
    set share [by_angle $share $center_x $center_y $normal_x $normal_y]
    set start 0
    foreach pin [by_angle $pins $center_x $center_y $normal_x $normal_y] {
        lassign $pin chain pin_x pin_y
        set size [lindex $sizes $chain]
        set wedge [lrange $share $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {$size / 2}]
        set low [by_distance [lrange $wedge 0 [expr {$half - 1}]] $pin_x $pin_y]
        set high [by_distance [lrange $wedge $half end] $pin_x $pin_y]
        set nearest [lindex [by_distance $wedge $pin_x $pin_y] 0]
        if {$nearest in $low} {
            set order [concat $high [lreverse $low]]
        } else {
            set order [concat $low [lreverse $high]]
        }

        # Keep the flops of each clock tree together, largest tree first, so
        # that a chain changes tree, and needs a lockup latch, as few times as
        # possible. The tree of the chain's last flop goes last, so that the
        # chain still ends next to its pin.
        set tree_sizes [dict create]
        foreach flop $order {
            dict incr tree_sizes [lindex $flop 3]
        }
        set last_tree [lindex $order end 3]
        set pairs {}
        dict for {tree size} $tree_sizes {
            if {$tree ne $last_tree} {
                lappend pairs [list $tree $size]
            }
        }
        set trees [lmap pair [lsort -integer -decreasing -index 1 [lsort -index 0 $pairs]] {lindex $pair 0}]
        lappend trees $last_tree
        set grouped {}
        foreach tree $trees {
            foreach flop $order {
                if {[lindex $flop 3] eq $tree} {
                    lappend grouped $flop
                }
            }
        }
        set order $grouped

        # End no chain on the first stage of a synchronizer
        if {[string match *sync_stage1* [lindex $order end 0]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }
        lset chains $chain $order
    }
}

# Find a port's net, or fail
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    return [$bterm getNet]
}

# Create a net with a unique name
proc new_net {name} {
    set db_block [ord::get_db_block]
    set candidate $name
    set index 0
    while {[$db_block findNet $candidate] ne "NULL"} {
        set candidate ${name}_[incr index]
    }
    return [odb::dbNet_create $db_block $candidate]
}

# Return a flop's output net, creating one for an unused output
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

set scan_mode_net [port_net scan_mode]
set lockup_master [$db findMaster $lockup_cell]
set and_master [$db findMaster $scan_and_cell]
set lockups 0
set handle [open $out/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]

    # Connect scan_in to the first flop, then each flop to the next. A lockup
    # latch, open while its launching clock is low, is placed where the chain
    # changes clock tree.
    set port_index [expr {$scan_first_port + $chain}]
    set previous_net [port_net "scan_in\[$port_index\]"]
    set previous_tree {}
    set previous_inst NULL
    foreach flop $order {
        lassign $flop name x y tree
        set inst [$db_block findInst $name]
        if {$previous_inst ne "NULL" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $db_block $lockup_master scan_lockup_${chain}_$lockups]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous_net [new_net scan_lockup_${chain}_${lockups}_q]
            [$latch findITerm Q] connect $previous_net
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst]
        set previous_tree $tree
        set previous_inst $inst
    }

    # Join the last flop to scan_out. The RTL either gates scan_in with
    # scan_mode, where the chain takes the place of scan_in, or ties the port
    # low, where a gate is added here.
    set out_bterm [[ord::get_db_block] findBTerm "scan_out\[$port_index\]"]
    set out_net [$out_bterm getNet]
    set in_net [port_net "scan_in\[$port_index\]"]
    set gate_input NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] eq $in_net} {
                    set gate_input $input
                }
            }
        }
    }
    if {$gate_input ne "NULL"} {
        $gate_input disconnect
        $gate_input connect $previous_net
    } else {
        $out_bterm disconnect
        set out_net [new_net scan_out_$chain]
        $out_bterm connect $out_net
        set gate [odb::dbInst_create $db_block $and_master scan_out_gate_$chain]
        [$gate findITerm A] connect $scan_mode_net
        [$gate findITerm B] connect $previous_net
        [$gate findITerm Y] connect $out_net
        lassign [$previous_inst getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }

    puts $handle "chain $port_index [llength $order] [join [lmap flop $order {lindex $flop 0}] { }]"
}
close $handle

# The ports that were driven again still have their tie-low drivers on nets
# with the ports' names: remove them here, so that the placed netlist holds
# each chain's output and not a constant
source $root/flow/scan_cleanup.tcl
remove_stale_scan_ties

# Report how far the chains end from their scan_out pins
set farthest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $chains $chain end] name x y
    set box [[$db_block findBTerm "scan_out\[[expr {$scan_first_port + $chain}]\]"] getBBox]
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "FLOW-SCAN every chain ends within %.1f um of its scan_out pin" [ord::dbu_to_microns $farthest]]

set lengths [lmap order $chains {llength $order}]
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double($count) / $scan_chains}]
puts [format "FLOW-SCAN %d flops in %d chains, %d to %d long (mean %.1f), %d lockup latches" \
    $count $scan_chains [tcl::mathfunc::min {*}$lengths] $longest $mean $lockups]
if {$longest > $mean * (1 + $scan_balance)} {
    fail "the longest chain ($longest) is more than [expr {100 * $scan_balance}]% over the mean"
}
