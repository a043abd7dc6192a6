# Flavour ECO on the routed database: the last setup misses after the ECO
# rounds, fixed without routing again. The kit draws each cell alike in its
# three flavours (L, R, SL: the same outline and pins; only the threshold
# implant differs), so a cell swapped for another flavour of its own drive
# keeps every wire that the router drew, and the wires that the extraction
# stage found still hold. Run 047's top came out of its three ECO rounds at
# -0.5 ps (two endpoints, g_fill[0].u_fill.read_address[6] and [7]); a
# further round would have routed its repairs as detours again.
#
# Each endpoint under the block's margin, worst first, has the
# combinational cells of its worst path tried in the other flavours of
# their master, one cell at a time from the start of the path. A flavour is
# kept when it raises the endpoint's slack by 0.1 ps or more, the worst
# setup slack of the design does not fall, the worst slack through each
# driver of the cell's inputs falls below neither its value before nor the
# endpoint's new slack, and the worst hold slack stays at the flow's hold
# margin or above its value before. Then the drivers of pins near the slew
# limit, below. Reads 5_eco_more (the rounds' output, flow/eco_more.sh)
# with the SPEF that flow/extract.tcl wrote for it, and writes 5_flavour.
source [file join [file dirname [info script]] common.tcl]

# Endpoints under this setup slack, and load pins over this share of the
# slew limit, are worked on. The engine's margins are small, so that an
# engine that meets its limits is written unchanged and its views stay those
# that the top was built against: run 046's engine read +1.3 ps here and is
# left as it is. Run 048's engine read +0.2 ps here and -0.1 ps in
# sign-off, whose sessions load one corner each; half a picosecond covers
# that difference.
set flavour_margin_ps [dict get {fme_engine 0.5 fme_top 2.0} $block]
set flavour_slew_share [dict get {fme_engine 1.0 fme_top 0.95} $block]
set flavour_endpoints_max 100
# The corners of the session. The engine's setup is judged at the slow
# corner alone, as sign-off's sessions judge it: with two corners loaded,
# the port budgets' reference register is the one nearest the mean at both
# (at_mean_arrival), which put run 048's cand_valid to
# u_ctrl.next_header[39] at +1.2 ps, where a session of the slow corner and
# sign-off read -0.1 ps. Its hold at the fast corner is then checked in a
# session of that corner alone, against the rounds' output (below). The
# top's swaps are judged at both corners.
set flavour_corners [dict get {fme_engine slow fme_top {slow fast}} $block]

# Load a stage at the given corners, with the wires extracted from the
# rounds' output, which a flavour swap keeps
proc flavour_load {stage corners} {
    global out sdc_func root block
    read_db $out/$stage.odb
    read_timing $corners
    set_dont_use $::dont_use_cells
    set_parasitics
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $out/5_eco_more.spef
        }
    } else {
        read_spef $out/5_eco_more.spef
    }
    set ::clock_tree_built 1
    read_constraints $sdc_func
    # A block's own timing of the blocks inside it (the top's engines), as
    # its ECO rounds time them
    set block_model_hold $root/flow/$block/engine_model_hold.tcl
    if {[file exists $block_model_hold]} {
        # At the global level, where the file's settings belong
        uplevel #0 [list source $block_model_hold]
        derate_engine_models
    }
}

# A session of one corner that only reports the worst hold of a stage
if {[info exists ::env(FLAVOUR_HOLD_STAGE)]} {
    flavour_load $::env(FLAVOUR_HOLD_STAGE) $::env(FLAVOUR_HOLD_CORNER)
    puts [format "FLOW-FLAVOUR-HOLD %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    exit 0
}
proc flavour_hold {stage corner} {
    global root out
    set log $out/flavour_hold_${stage}_$corner.log
    if {[catch {exec env FLAVOUR_HOLD_STAGE=$stage FLAVOUR_HOLD_CORNER=$corner openroad -exit -no_init \
            $root/flow/eco_flavour.tcl > $log 2>@1} message]} {
        fail "flavour ECO: hold session of $stage at $corner: $message (see $log)"
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {FLOW-FLAVOUR-HOLD ([-0-9.]+)} $text -> hold]} {
        fail "flavour ECO: no hold in $log"
    }
    return $hold
}

flavour_load 5_eco_more $flavour_corners
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FLOW-FLAVOUR before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# One object by its full name; a path found before a swap no longer holds,
# so paths, pins and cells are looked up again by name after each change
proc flavour_find {kind name} {
    set found [get_$kind -quiet $name]
    if {[llength $found] != 1} {
        fail "flavour ECO: no single $kind named $name"
    }
    return $found
}

# The other flavours of a master that the flow may use, with the same
# outline and the same pins, and the same function by sta
proc flavour_twins {master_name} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master_name -> stem flavour]} {
        return {}
    }
    set master [[ord::get_db] findMaster $master_name]
    set original [lindex [get_lib_cells -quiet */$master_name] 0]
    set twins {}
    foreach other {L R SL} {
        set name ${stem}_ASAP7_75t_$other
        if {$other eq $flavour} {
            continue
        }
        set barred 0
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        set twin [[ord::get_db] findMaster $name]
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$barred || $twin eq "NULL" || $lib_cell eq "" || ![sta::equiv_cells $original $lib_cell]
                || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
            continue
        }
        set pins_same 1
        foreach mterm [$master getMTerms] {
            set other_mterm [$twin findMTerm [$mterm getName]]
            if {$other_mterm eq "NULL"} {
                set pins_same 0
                break
            }
            set box [$mterm getBBox]
            set other_box [$other_mterm getBBox]
            if {[$box xMin] != [$other_box xMin] || [$box yMin] != [$other_box yMin]
                    || [$box xMax] != [$other_box xMax] || [$box yMax] != [$other_box yMax]} {
                set pins_same 0
                break
            }
        }
        if {$pins_same} {
            lappend twins $name
        }
    }
    return $twins
}

# The combinational cells of a setup path, in path order, by name
proc flavour_path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst isDoNotTouch] || [regexp {^(S?DF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells [get_full_name $cell]
    }
    return $cells
}

# The output pins that drive the inputs of a cell, by name
proc flavour_input_drivers {cell} {
    set drivers {}
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $input]
        if {[llength $net] != 1} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            lappend drivers [get_full_name $driver]
        }
    }
    return $drivers
}

set swapped 0
set trials 0
set endpoints [lmap path [find_timing_paths -path_delay max -group_path_count $flavour_endpoints_max \
    -endpoint_path_count 1 -slack_max $flavour_margin_ps] {get_full_name [get_property $path endpoint]}]
puts "FLOW-FLAVOUR [llength $endpoints] endpoints under $flavour_margin_ps ps"
foreach endpoint_name $endpoints {
    set start [get_property [flavour_find pins $endpoint_name] slack_max]
    set cells [flavour_path_cells [find_timing_paths -path_delay max -to [flavour_find pins $endpoint_name] \
        -group_path_count 1 -endpoint_path_count 1]]
    foreach cell_name $cells {
        set now [get_property [flavour_find pins $endpoint_name] slack_max]
        if {$now >= $flavour_margin_ps} {
            break
        }
        set cell [flavour_find cells $cell_name]
        set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
        set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set hold_floor [expr {min($hold, $hold_margin_ps)}]
        set drivers {}
        foreach driver [flavour_input_drivers $cell] {
            lappend drivers $driver [get_property [flavour_find pins $driver] slack_max]
        }
        set best $master
        set best_slack $now
        foreach twin [flavour_twins $master] {
            replace_cell [flavour_find cells $cell_name] $twin
            incr trials
            set slack [get_property [flavour_find pins $endpoint_name] slack_max]
            set ok [expr {$slack >= $best_slack + 0.1
                && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= min($wns, $slack) - 0.01
                && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor - 0.01}]
            foreach {driver before} $drivers {
                if {$ok && [get_property [flavour_find pins $driver] slack_max] < min($before, $slack) - 0.01} {
                    set ok 0
                }
            }
            if {$ok} {
                set best $twin
                set best_slack $slack
            }
        }
        replace_cell [flavour_find cells $cell_name] $best
        if {$best ne $master} {
            incr swapped
            puts [format "FLOW-FLAVOUR %s %s -> %s: %s %.1f -> %.1f ps" $cell_name $master $best \
                $endpoint_name $now $best_slack]
        }
    }
    puts [format "FLOW-FLAVOUR endpoint %s: %.1f -> %.1f ps" $endpoint_name $start \
        [get_property [flavour_find pins $endpoint_name] slack_max]]
}
# The drivers of load pins near the kit's slew limit (320 ps) take
# the flavour that gives their loads the least slew, under the same setup
# and hold conditions. The wires are the router's, so only a stronger
# driver helps here: run 047's top came out of its rounds with one pin at
# 323.1 ps, at the end of a 105 um net from an AO21x1 in R.
set flavour_slew_limit_ps [expr {320.0 * $flavour_slew_share}]
set_max_transition $flavour_slew_limit_ps [current_design]
sta::with_output_to_variable text {
    report_check_types -max_slew -violators -max_count 100000 -no_line_splits -digits 3
}
set slew_drivers {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell_name [get_full_name [get_cells -of_objects $driver]]
        if {$cell_name ni $slew_drivers} {
            lappend slew_drivers $cell_name
        }
    }
}
puts "FLOW-FLAVOUR [llength $slew_drivers] drivers of pins over $flavour_slew_limit_ps ps of slew"
# The worst slew at the loads of a cell's outputs
proc flavour_load_slew {cell_name} {
    set worst 0.0
    foreach output [get_pins -of_objects [flavour_find cells $cell_name] -filter "direction==output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
    }
    return $worst
}
foreach cell_name $slew_drivers {
    set inst [sta::sta_to_db_inst [flavour_find cells $cell_name]]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
        continue
    }
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_floor [expr {min($hold, $hold_margin_ps)}]
    set start [flavour_load_slew $cell_name]
    set best $master
    set best_slew $start
    foreach twin [flavour_twins $master] {
        replace_cell [flavour_find cells $cell_name] $twin
        incr trials
        set slew [flavour_load_slew $cell_name]
        if {$slew < $best_slew - 0.1
                && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= min($wns, 0.0) - 0.01
                && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_floor - 0.01} {
            set best $twin
            set best_slew $slew
        }
    }
    replace_cell [flavour_find cells $cell_name] $best
    if {$best ne $master} {
        incr swapped
    }
    puts [format "FLOW-FLAVOUR slew %s %s -> %s: %.1f -> %.1f ps at its loads" $cell_name $master $best \
        $start $best_slew]
}

puts [format "FLOW-FLAVOUR %d cells swapped after %d trials; setup %.1f ps, hold %.1f ps" $swapped $trials \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_db $out/5_flavour.odb

# The corners that the session left out: their hold may not fall below the
# flow's margin, or below its value before where it was lower
foreach corner {slow fast} {
    if {$corner in $flavour_corners || $swapped == 0} {
        continue
    }
    set before [flavour_hold 5_eco_more $corner]
    set after [flavour_hold 5_flavour $corner]
    puts [format "FLOW-FLAVOUR hold at %s alone: %.1f -> %.1f ps" $corner $before $after]
    if {$after < min($before, $hold_margin_ps) - 0.01} {
        fail [format "flavour ECO: hold at %s fell from %.1f to %.1f ps" $corner $before $after]
    }
}
