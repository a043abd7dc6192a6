# Unit top clock tree

# Take the macros' clock pins off the net before the tree is built. The tree
# builder would give them a macro tree of their own, clocked well ahead of the
# flops, which costs hundreds of hold buffers at the banks' pins.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}

# Build the tree from the first-flavour buffers on M5 and above
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# Hang each macro clock pin on the leaf net of the nearest flop
foreach iterm $macro_clock_pins {
    lassign [[$iterm getInst] getLocation] macro_x macro_y
    set best_net NULL
    set best_distance 1e18
    foreach flop [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$flop getMaster] getName]]} {
            continue
        }
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$distance < $best_distance} {
            set clock_net [[$flop findITerm CLK] getNet]
            set driver [$clock_net getFirstOutput]
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set best_distance $distance
                set best_net $clock_net
            }
        }
    }
    if {$best_net eq "NULL"} {
        fail "no clock leaf near [[$iterm getInst] getName]"
    }
    $iterm connect $best_net
}
