# Timing ECO on the routed database, one round: read a routed stage and its
# extracted wires, repair, and leave the changed nets to flow/eco_route.tcl.
# ECO_IN names the routed stage and ECO_PRE the database that this writes.
source [file join [file dirname [info script]] common.tcl]
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_pre [expr {[info exists ::env(ECO_PRE)] ? $::env(ECO_PRE) : "5_eco_pre"}]

# Fill with every flavour, since a row segment between cells of one flavour
# takes that flavour's filler (DPL-0050 with the first flavour alone)
set fills {}
foreach vt $vt_list {
    foreach cell $fill_cells {
        lappend fills [regsub {_L$} $cell _$vt]
    }
}

read_db $out/$eco_in.odb
read_timing {slow fast}
set_dont_use $::dont_use_cells
# Wire resistance for the repairs' buffer spacing (RSZ-0089 without it);
# the routed nets are timed from the extracted SPEF below
set_parasitics
source $root/flow/routing_layers.tcl
set_stage_routing_layers

# Remove the scan outputs' stale tie drivers, and fill the sites they held
source $root/flow/scan_cleanup.tcl
if {[remove_stale_scan_ties]} {
    filler_placement $fills
    global_connect
}

# Time the wires that the extraction stage found
foreach corner {slow fast} {
    read_spef -corner $corner $out/$eco_in.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FLOW-ECO before: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Trade hold delay for setup on paths that fail setup. Hold repair puts
# delay cells on input paths whose capture flops are clocked late against the
# port's reference at the fast corner and early at the slow one: an HB4 on
# the engine's res_ready path cost 106 ps of setup at SS for 28 ps of hold
# slack at FF (run 037). Each such cell steps down the ladder below while
# its hold slack stays above the margin. Setup is judged with a margin of its
# own, because this session loads both corners, and the port budgets, which
# count from the mean clock arrival, then differ from those of a session of
# one corner: the path above met setup here and missed it by 17 ps in the
# final report.
proc trade_hold_buffers {margin setup_margin} {
    set ladder {HB4xp67 HB3xp67 HB2xp67 BUFx2}
    set traded 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(HB[234]xp67)_ASAP7_75t_(.+)$} $master -> size flavour]} {
            continue
        }
        set pin [get_pins [$inst getName]/Y]
        if {[get_property $pin slack_max] >= $setup_margin} {
            continue
        }
        set kept $master
        foreach step [lrange $ladder [expr {[lsearch $ladder $size] + 1}] end] {
            replace_cell [$inst getName] ${step}_ASAP7_75t_$flavour
            if {[get_property $pin slack_min] < $margin} {
                break
            }
            set kept ${step}_ASAP7_75t_$flavour
        }
        replace_cell [$inst getName] $kept
        if {$kept ne $master} {
            incr traded
        }
    }
    puts "FLOW-ECO stepped down $traded delay cells on paths that fail setup"
}

# Give each flop that hangs on a net of the tree above its leaves (one that
# drives the tree builder's own buffers) a buffer of its own beside it. The
# engine's u_satd.difference_first, clocked from a trunk net ahead of its
# leaf, saw 144 ps of slew there (run 037).
proc buffer_trunk_clock_sinks {buffer_master} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(SDF|DFF)} [$master getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        foreach load [[$clock_pin getNet] getITerms] {
            if {[$load isInputSignal] && [string match clkbuf_* [[$load getInst] getName]]} {
                lappend sinks $inst
                break
            }
        }
    }
    foreach inst $sinks {
        lassign [$inst getLocation] x y
        set made [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins [$inst getName]/CLK] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_sink_buffer -net_name clock_sink_net]
        set buffer [[ord::get_db_block] findInst [get_full_name $made]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        # Hang the buffer one level up the tree, so that the flop keeps its
        # clock arrival, midway between the flop and the driver of that net:
        # at the flop, 59.9 um from the engine's root buffer, its input had
        # 63.7 ps of slew (run 046)
        set input [$buffer findITerm A]
        set parent [[[[$input getNet] getFirstOutput] getInst] findITerm A]
        $input disconnect
        $input connect [$parent getNet]
        set upper_driver [[$parent getNet] getFirstOutput]
        if {$upper_driver ne "NULL"} {
            lassign [[$upper_driver getInst] getLocation] driver_x driver_y
            $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
        }
        puts "FLOW-ECO [$inst getName] gets clock buffer [$buffer getName] on [[$parent getNet] getName]"
    }
}

# Split the long nets of the scan_en and scan_mode trees. Placement repairs
# their slew with the scan ports free; every later repair sees them held
# constant by case analysis and passes them by. The engine's level-2 scan_en
# nets, 12 loads over up to 88 x 71 um, reached 456.8 ps of slew at SS
# against 320 (run 037). Each net whose loads span more than max_span_um
# (half the bounding box's perimeter) is cut into groups within that span by
# halving its longer side, and each group gets a buffer of the driver's kind
# at its centre (a load alone stays on the driver's net); the driver is
# sized up to drive them.
proc span_groups {items max_span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] < 2 || $width + $height <= $max_span} {
        return [list $items]
    }
    set items [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $items] / 2}]
    return [concat [span_groups [lrange $items 0 [expr {$half - 1}]] $max_span] \
        [span_groups [lrange $items $half end] $max_span]]
}

set scan_tree_span_um 100.0

proc split_scan_tree_nets {max_span_um} {
    set block [ord::get_db_block]
    set drivers [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] \
        {^scan_(en|mode)_(tree|delay|port)}]
    set split 0
    foreach name $drivers {
        set inst [$block findInst $name]
        set net [[$inst findITerm Y] getNet]
        set items {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [$iterm getBBox]
            lappend items [list $iterm [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        set groups [span_groups $items $max_span_um]
        if {[llength $groups] < 2} {
            continue
        }
        set master [[$inst getMaster] getName]
        foreach group $groups {
            # A load alone keeps its wire from the driver
            if {[llength $group] < 2} {
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            set pins [lmap item $group {
                set iterm [lindex $item 0]
                get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }]
            insert_buffer -buffer_cell $master -net [sta::find_net [$net getName]] -load_pins $pins \
                -location [list $x $y] -buffer_name ${name}_split -net_name ${name}_split
        }
        replace_cell $name [regsub {^BUFx[0-9]+f?_} $master BUFx12f_]
        puts "FLOW-ECO $name: [llength $items] loads in [llength $groups] groups within $max_span_um um"
        incr split
    }
    puts "FLOW-ECO split $split scan tree nets"
}

# A block's own repairs, in flow/BLOCK/route_eco_fixes.tcl where it has one:
# the procedures eco_before_repairs and eco_after_repairs that it defines run
# inside the round's incremental global route, before the slew repair and
# after the hold repair, and eco_setup_options is added to the setup repair
set eco_setup_options {}
proc eco_hook {point} {
    if {[llength [info procs ::eco_$point]]} {
        ::eco_$point
    }
}
set block_fixes $root/flow/$block/route_eco_fixes.tcl
if {[file exists $block_fixes]} {
    source $block_fixes
}

# Repair on the extracted wires and keep the cells that did not change in place
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
timed repair_timing {
    remove_fillers
    global_route -start_incremental
    buffer_trunk_clock_sinks [lindex $clock_buffers 0]
    split_scan_tree_nets $scan_tree_span_um
    eco_hook before_repairs
    # Repair slew 5% inside the limit: a data pin that this repair left at
    # 320 ps read 320.6 ps against 320 in sign-off once its net was routed
    # again (run 039)
    repair_design -slew_margin 5 -cap_margin 5
    # Twice the flow's hold margin, for the same difference in port budgets
    # as the hold repair below
    trade_hold_buffers [expr {2 * $hold_margin_ps}] 30
    # Repair setup by sizing alone when the round runs again after a repair
    # that stopped on a partial global route (flow/eco_rounds.sh): in run 045
    # the repair stopped on RSZ-0074, and a repair run again in the same
    # session stopped on signal 11 inside the buffer removal
    if {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY)} {
        puts "FLOW-ECO setup repair by sizing alone"
        lappend eco_setup_options -skip_buffering -skip_buffer_removal -skip_gate_cloning
    }
    repair_timing -setup -setup_margin 0 -skip_pin_swap {*}$eco_setup_options
    # The flow's hold margin. Run 037 repaired at 15 ps here, for port
    # budgets that were thought to differ from sign-off's sessions of one
    # corner; on its final engine the register nearest the mean is 0.3 ps
    # (slow) and 0.7 ps (fast) from the one that this session of both
    # corners picks, and the 15 ps margin cost 1,038 cells. The misses
    # came from the rerouted nets, which the next round repairs.
    repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 5
    eco_hook after_repairs
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    # Keep a free site on each side of the new and resized cells. Placed
    # against a scan flop, they took the access points of its SE pin, and the
    # router stopped on it (DRT-1231) and left 2,362 violations after 12
    # passes.
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose
}

# Count the changes, and take the wires off every net of a new or resized
# cell so that the router draws them again
set added 0
set resized 0
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "FLOW-ECO added $added cells, resized $resized, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# Leave the changed nets to flow/eco_route.tcl, which routes them in a
# session of its own
write_db $out/$eco_pre.odb
