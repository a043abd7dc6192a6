# Development bump positions

set database $::env(BUMPS_DB)
set layer_name $::env(BUMPS_LAYER)
set pitch $::env(BUMPS_PITCH)
set pad $::env(BUMPS_PAD)
set nets $::env(BUMPS_NETS)
set output $::env(BUMPS_OUT)

proc fail {message} {
    puts "BUMPS-ERROR: $message"
    exit 1
}

if {![file exists $database]} {
    fail "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Place the bumps as the top's floorplan does: a grid of the given pitch on
# each rail, the power net a quarter pitch in from the origin and the ground
# net three quarters, each bump fed at every strap of its net under its pad
set handle [open $output.partial w]
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "net $net_name is not in $database"
    }
    set offset [expr {[$net getSigType] eq "POWER" ? $pitch / 4.0 : 3.0 * $pitch / 4.0}]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend straps [list [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    set bumps 0
    set points 0
    for {set x $offset} {$x < $die_x1} {set x [expr {$x + $pitch}]} {
        for {set y $offset} {$y < $die_y1} {set y [expr {$y + $pitch}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap strap_x strap_y0 strap_y1
                if {abs($strap_x - $x) <= $pad / 2.0 && $y > $strap_y0 && $y < $strap_y1} {
                    puts $handle [format "%s %s %.3f %.3f" $net_name $layer_name $strap_x $y]
                    incr fed
                }
            }
            incr points $fed
            incr bumps [expr {$fed > 0}]
        }
    }
    if {!$bumps} {
        fail "$net_name has no strap on $layer_name in $database"
    }
    puts "BUMPS: $bumps on $net_name, fed at $points points"
}
close $handle
file rename -force $output.partial $output
