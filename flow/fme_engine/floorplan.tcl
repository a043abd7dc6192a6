# Engine floorplan
set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Macro origins are kept on a 2.16 um grid in y, where the row grid (0.27)
# meets the M4 track grid (0.048), so that every macro pin sits on a track.
set macro_grid_y 2.16
set site_width 0.054
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Collect macros by master
set banks {}
set sources {}
foreach inst [$db_block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend banks [$inst getName] }
        fakeram7_128x64 { lappend sources [$inst getName] }
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8 || [llength $sources] != 1} {
    fail "expected 8 window banks and 1 source memory, found [llength $banks] and [llength $sources]"
}

# Place the window banks as two rows of two pairs at the west edge. The two
# banks of a pair face their pins into a shared channel, and each bank shows
# its read-data pins (the lowest 9.2 um of its pin edge) to the row gap
# between the rows, where the rotation and the tap registers go. A single
# column of four pairs spread the 512 read-data wires along 137 um of one
# channel (runs 028, 029).
set bank_width 8.36
set bank_height 33.6
set pair_width [expr {2 * $bank_width + $bank_channel}]
set block_height [expr {2 * $bank_height + $bank_row_gap}]
set south_row_y [snap [expr {($core_y0 + $core_y1 - $block_height) / 2.0}] $macro_grid_y]
set north_row_y [snap [expr {$south_row_y + $bank_height + $bank_row_gap}] $macro_grid_y]
set pair_x0 [snap [expr {$core_x0 + $macro_halo}] $site_width]
for {set pair 0} {$pair < 4} {incr pair} {
    set column [expr {$pair % 2}]
    set west_x [snap [expr {$pair_x0 + $column * ($pair_width + $pair_gap)}] $site_width]
    set east_x [snap [expr {$west_x + $bank_width + $bank_channel}] $site_width]
    if {$pair < 2} {
        set y $north_row_y
        set west_orientation MY
        set east_orientation R0
    } else {
        set y $south_row_y
        set west_orientation R180
        set east_orientation MX
    }
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $west_x $y] -orientation $west_orientation
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $east_x $y] -orientation $east_orientation
}

# Keep cells out of the mouth of each pair's channel, where the read-data
# wires of both banks leave it for the row gap: mouth_depth um on either side
# of the row's inner edge, across the channel. The detailed route's 57
# violations and the two shorts left after the ECO all lay in one 5 um square
# there, at pair 0 (run 035).
for {set pair 0} {$pair < 4} {incr pair} {
    set column [expr {$pair % 2}]
    set west_x [snap [expr {$pair_x0 + $column * ($pair_width + $pair_gap)}] $site_width]
    set x0 [expr {$west_x + $bank_width + $macro_halo}]
    set x1 [expr {$west_x + $bank_width + $bank_channel - $macro_halo}]
    if {$pair < 2} {
        set edge $north_row_y
    } else {
        set edge [expr {$south_row_y + $bank_height}]
    }
    odb::dbBlockage_create $db_block \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {$edge - $mouth_depth}]] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$edge + $mouth_depth}]]
}

# Place the source memory at the south end, pins facing west to the datapath,
# with the spine band free for the port registers
set spine_band 20.0
set source_width 16.72
set source_x [snap [expr {$core_x1 - $spine_band - $source_width}] $site_width]
set source_y [snap [expr {$core_y0 + $macro_grid_y}] $macro_grid_y]
place_macro -macro_name [lindex $sources 0] -location [list $source_x $source_y] -orientation R0

# Insert taps and end caps, cutting rows around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source $root/flow/$block/power.tcl

# Place every port on the spine (east) edge in the shared bus order
set pin_x [expr {[ord::dbu_to_microns [[$db_block getDieArea] xMax]]}]
set bus_gap 2.016
set order {}
set length 0.0
set handle [open $root/flow/spine_bus_order.txt]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[string match #* $line]} {
        continue
    }
    if {$line eq ""} {
        lappend order {}
        set length [expr {$length + $bus_gap}]
        continue
    }
    set ports [lsort -dictionary -decreasing [lmap bterm [$db_block getBTerms] {
        if {![regexp "^${line}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} continue
        $bterm getName
    }]]
    if {![llength $ports]} {
        fail "spine bus $line has no port on $design"
    }
    lappend order {*}$ports
    set length [expr {$length + [llength $ports] * $pin_pitch}]
}
close $handle
set signal_ports [lmap bterm [$db_block getBTerms] {
    if {[[$bterm getNet] isSpecial]} continue
    $bterm getName
}]
set placed [llength [lsearch -all -inline -not $order {}]]
if {$placed != [llength $signal_ports]} {
    fail "the spine bus order places $placed of [llength $signal_ports] ports"
}
set track_offset 0.012
set track_pitch 0.048
set die_y1 [ord::dbu_to_microns [[$db_block getDieArea] yMax]]
set y [snap [expr {($die_y1 + $length) / 2.0 - $track_offset}] $track_pitch]
set y [expr {$y + $track_offset}]
foreach port $order {
    if {$port eq ""} {
        set y [expr {$y - $bus_gap}]
        continue
    }
    place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $y] -pin_size {0.24 0.024} \
        -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
}
