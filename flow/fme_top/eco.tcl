# Unit top placement repairs

# Give every load of a constant its own tie cell. One TIELO drove the port
# buffers of all the constant AXI read fields across the spine's north end,
# at 1.557 ns of slew at SS (run 038).
repair_tie_fanout -separation 1 $tie_lo_cell/L
repair_tie_fanout -separation 1 $tie_hi_cell/H

# Keep each synchronizer's first stage off a lockup latch's input. The
# stitch keeps the flops of one clock tree together and puts a lockup latch
# where a chain changes tree; a first stage that ended its tree's run fed
# that latch as well as its second stage, and sign-off's crossings check
# failed on reg_rst_n's synchronizer (run 038). Such a first stage trades
# places with the flop before it in the chain, which shares its tree, and
# the stitch's chain list follows.
proc move_sync_stage_off_lockups {chain_file} {
    global lockup_cell
    set block [ord::get_db_block]
    set swaps {}
    foreach inst [$block getInsts] {
        if {![string match *sync_stage1* [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
            continue
        }
        set stage_out [[$inst findITerm QN] getNet]
        set latch_input NULL
        foreach iterm [$stage_out getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $lockup_cell && [[$iterm getMTerm] getName] eq "D"} {
                set latch_input $iterm
            }
        }
        if {$latch_input eq "NULL"} {
            continue
        }
        set before_out [[$inst findITerm SI] getNet]
        set driver [$before_out getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
            fail "[$inst getName] feeds a lockup latch and follows no flop of its own tree in its chain"
        }
        set before [$driver getInst]
        set chain_in [[$before findITerm SI] getNet]
        [$inst findITerm SI] disconnect
        [$before findITerm SI] disconnect
        $latch_input disconnect
        [$inst findITerm SI] connect $chain_in
        [$before findITerm SI] connect $stage_out
        $latch_input connect $before_out
        puts "FLOW-SCAN [$inst getName] moved ahead of [$before getName], off [[$latch_input getInst] getName]"
        lappend swaps [$before getName] [$inst getName]
    }

    # Swap the pairs in the chain list
    set handle [open $chain_file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    foreach {first second} $swaps {
        # Split on spaces: the names keep the database's escapes
        set lines [lmap line $lines {
            set words [split $line " "]
            set i [lsearch -exact $words $first]
            set j [lsearch -exact $words $second]
            if {$i >= 3 && $j == $i + 1} {
                lset words $i $second
                lset words $j $first
            }
            join $words " "
        }]
    }
    set handle [open $chain_file w]
    puts $handle [join $lines \n]
    close $handle
    puts "FLOW-SCAN [expr {[llength $swaps] / 2}] synchronizer first stages moved off lockup latches"
}
move_sync_stage_off_lockups $out/scan_chains.txt

# Repair setup on the worst paths
repair_timing -setup -setup_margin 0 -max_passes 4 -repair_tns 20
