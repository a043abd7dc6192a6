# Engine ECO fixes

# Put a delay cell ahead of each scan_out port buffer, once. The scan
# outputs toggle only in shift, whose output budget leaves microseconds for
# setup and 25 ps for hold, and the round's repairs time func alone: run
# 045's engine missed that hold by up to 12.0 ps at FF on 16 scan outputs.
set eco_scan_out_cell HB2xp67_ASAP7_75t_R

proc eco_before_repairs {} {
    global eco_scan_out_cell
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match {scan_out\[*\]} [$bterm getName]]} {
            continue
        }
        set port_driver [[$bterm getNet] getFirstOutput]
        if {$port_driver eq "NULL"} {
            fail "[$bterm getName] has no driver"
        }
        set port_buffer [$port_driver getInst]
        set input [$port_buffer findITerm A]
        if {$input eq "NULL"} {
            fail "[$bterm getName] is not driven by a buffer"
        }
        set upstream [[$input getNet] getFirstOutput]
        if {$upstream ne "NULL" && [string match eco_scan_out_hold* [[$upstream getInst] getName]]} {
            continue
        }
        lassign [$port_buffer getLocation] x y
        insert_buffer -buffer_cell $eco_scan_out_cell -load_pins [get_pins [$port_buffer getName]/A] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_scan_out_hold -net_name eco_scan_out_hold_net
        incr added
    }
    puts "FLOW-ECO $added scan_out delay cells"
}
