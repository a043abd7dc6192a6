# Unit top floorplan
set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set macro_grid_y 2.16
set track_grid_y 0.048
set site_width 0.054
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Collect engines and cache banks
set engines {}
set banks {}
foreach inst [$db_block getInsts] {
    switch [[$inst getMaster] getName] {
        fme_engine { lappend engines [$inst getName] }
        fakeram_256x128 { lappend banks [$inst getName] }
    }
}
set engines [lsort -dictionary $engines]
set banks [lsort -dictionary $banks]
if {[llength $engines] != 4 || [llength $banks] != 4} {
    fail "expected 4 engines and 4 cache banks, found [llength $engines] and [llength $banks]"
}

# Place the engines two on each side of the spine, each with its long east
# edge on the spine. The east column is mirrored (MY) so that all four show
# the spine the same edge, in the same bus order from north to south.
set engine_master [[ord::get_db] findMaster fme_engine]
set engine_width [ord::dbu_to_microns [$engine_master getWidth]]
set engine_height [ord::dbu_to_microns [$engine_master getHeight]]
set west_x [expr {ceil($core_x0 / $site_width) * $site_width}]
set spine_x0 [expr {$west_x + $engine_width}]
# The east engines sit flush with the core's east edge, which the site grid
# may pull a few nanometres inside the nominal spine width
set spine_x1 [expr {min($spine_x0 + $spine_width, $core_x1 - $engine_width)}]
set south_y [expr {ceil($core_y0 / $track_grid_y) * $track_grid_y}]
set north_y [expr {floor(($core_y1 - $engine_height) / $track_grid_y) * $track_grid_y}]
place_macro -macro_name [lindex $engines 0] -location [list $west_x $north_y] -orientation R0
place_macro -macro_name [lindex $engines 1] -location [list $west_x $south_y] -orientation R0
place_macro -macro_name [lindex $engines 2] -location [list $spine_x1 $north_y] -orientation MY
place_macro -macro_name [lindex $engines 3] -location [list $spine_x1 $south_y] -orientation MY

# Place the cache banks as two stacked pairs in the middle of the spine, each
# pair facing its pins into a shared channel
set bank_width 16.72
set bank_height 84.0
set pair_width [expr {2 * $bank_width + $cache_channel}]
set bank_west_x [snap [expr {($spine_x0 + $spine_x1 - $pair_width) / 2.0}] $site_width]
set bank_east_x [snap [expr {$bank_west_x + $bank_width + $cache_channel}] $site_width]
set pair_pitch [expr {ceil(($bank_height + 2 * $macro_halo + 2.0) / $macro_grid_y) * $macro_grid_y}]
set stack_y0 [snap [expr {($core_y0 + $core_y1 - $pair_pitch - $bank_height) / 2.0}] $macro_grid_y]
for {set pair 0} {$pair < 2} {incr pair} {
    set y [expr {$stack_y0 + (1 - $pair) * $pair_pitch}]
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $bank_west_x $y] -orientation MY
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $bank_east_x $y] -orientation R0
}

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source $root/flow/$block/power.tcl

# Place the pins by the pin plan. Each line of the plan takes a stretch of
# the spine end in proportion to its pins, and spreads them evenly over the
# free slots there, every other track of M5 and M7 clear of the straps, so
# that the pins use at most half of either layer. About 1,000 pins in the
# middle 40 um of the south end left 7,928 router violations there (run 030),
# and the pin placer packed each stretch's pins at its centre.
set pin_span_x0 [expr {$spine_x0 + 2.0}]
set pin_span_x1 [expr {$spine_x1 - 2.0}]
set pin_layers {M5 {0.012 0.048 0.024 0.084} M7 {0.016 0.064 0.032 0.069}}
set plan {}
set handle [open $root/flow/fme_top/pin_plan.txt]
foreach line [split [read $handle] \n] {
    if {[string match #* [string trim $line]] || [string trim $line] eq ""} {
        continue
    }
    lassign $line edge port first last
    lappend plan [list $edge $port $first $last]
}
close $handle

# Assign each signal port to the first plan line that names it
set members [lrepeat [llength $plan] {}]
foreach bterm [$db_block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
        continue
    }
    set name [$bterm getName]
    regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit
    set found 0
    for {set index 0} {$index < [llength $plan]} {incr index} {
        lassign [lindex $plan $index] edge port first last
        if {![string match $port $base]} {
            continue
        }
        if {$first ne "-" && ($bit eq "" || $bit < $first || $bit > $last)} {
            continue
        }
        lset members $index [concat [lindex $members $index] [list $name]]
        set found 1
        break
    }
    if {!$found} {
        fail "port $name is in no line of the pin plan"
    }
}

# List the free slots: every other track of each pin layer, 0.2 um clear of
# the layer's straps
set slots {}
foreach {layer geometry} $pin_layers {
    lassign $geometry offset pitch
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$db_block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend straps [list [expr {[ord::dbu_to_microns [$box xMin]] - 0.2}] \
                        [expr {[ord::dbu_to_microns [$box xMax]] + 0.2}]]
                }
            }
        }
    }
    set track [expr {ceil(($pin_span_x0 - $offset) / $pitch)}]
    for {set x [expr {$offset + $track * $pitch}]} {$x <= $pin_span_x1} {set x [expr {$x + 2 * $pitch}]} {
        set clear 1
        foreach strap $straps {
            if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend slots [list $x $layer]
        }
    }
}
set slots [lsort -real -index 0 $slots]

# Give each line a run of slots in proportion to its pins and spread them over it
set die_y1 [ord::dbu_to_microns [[$db_block getDieArea] yMax]]
foreach edge {north south} {
    set total 0
    for {set index 0} {$index < [llength $plan]} {incr index} {
        if {[lindex $plan $index 0] eq $edge} {
            incr total [llength [lindex $members $index]]
        }
    }
    puts [format "FLOW-PINS %s end: %d pins in %.1f um, %d slots at every other free track of M5 and M7 (%.0f%%)" \
        $edge $total [expr {$pin_span_x1 - $pin_span_x0}] [llength $slots] [expr {100.0 * $total / [llength $slots]}]]
    if {$total > [llength $slots]} {
        fail "the $edge end needs $total pins and has [llength $slots] slots at half the tracks"
    }
    set placed 0
    for {set index 0} {$index < [llength $plan]} {incr index} {
        set names [lsort -dictionary [lindex $members $index]]
        if {[lindex $plan $index 0] ne $edge || ![llength $names]} {
            continue
        }
        set first_slot [expr {$placed * [llength $slots] / $total}]
        incr placed [llength $names]
        set stretch [lrange $slots $first_slot [expr {$placed * [llength $slots] / $total - 1}]]
        set step [expr {double([llength $stretch]) / [llength $names]}]
        for {set pin 0} {$pin < [llength $names]} {incr pin} {
            lassign [lindex $stretch [expr {int($pin * $step)}]] x layer
            lassign [dict get $pin_layers $layer] offset pitch width height
            set y [expr {$edge eq "north" ? $die_y1 - $height / 2 : $height / 2}]
            place_pin -pin_name [lindex $names $pin] -layer $layer -location [list $x $y] \
                -pin_size [list $width $height] -force_to_die_boundary
        }
    }
}
