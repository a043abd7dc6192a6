# Stage reports

# Write the figures of a stage to OUT/<stage>.metrics and the worst paths to OUT/<stage>.timing
proc report_stage {stage} {
    global out macro_halo
    set db_block [ord::get_db_block]
    set core [$db_block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set halo_area 0.0
    set instances 0
    set slvt 0
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $width * $height}]
            set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
            continue
        }
        set cell_area [expr {$cell_area + $width * $height}]
        incr instances
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area - $halo_area)}]

    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set die [$db_block getDieArea]
    set figures [dict create \
        stage $stage \
        die_um [format "%.2f x %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
        instances $instances \
        cell_area_um2 [format %.1f $cell_area] \
        utilization_pct [format %.1f $utilization] \
        slvt_pct [format %.1f [expr {100.0 * $slvt / $instances}]] \
        wns_ps [format %.1f [sta::time_sta_ui $wns]] \
        tns_ps [format %.1f [sta::time_sta_ui $tns]] \
        hold_ps [format %.1f [sta::time_sta_ui $hold]]]
    set handle [open $out/$stage.metrics w]
    dict for {key value} $figures {
        puts $handle "$key $value"
        puts [format "FLOW-RESULT %-16s %s" $key $value]
    }
    close $handle

    # Worst paths, and the window bank read into the rotation
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/$stage.timing
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $out/$stage.timing
    set banks [get_cells -filter "ref_name == fakeregfile_128x64" *]
    if {[llength $banks]} {
        report_checks -from $banks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
            > $out/$stage.bank_read.timing
    }
    # Worst endpoints, one line each, for the table of slack by stage
    report_checks -path_delay max -format end -group_path_count 500 -digits 1 > $out/$stage.endpoints
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
