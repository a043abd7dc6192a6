# Scan port buffers

# Split a list of {pin x y} into groups of at most a fanout, by halving the
# longer side of the bounding box and giving each side its share of groups
proc split_by_location {items fanout} {
    set groups [expr {int(ceil(double([llength $items]) / $fanout))}]
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set first_groups [expr {$groups / 2}]
    set first_count [expr {int(round(double([llength $items]) * $first_groups / $groups))}]
    return [concat \
        [split_by_location [lrange $items 0 [expr {$first_count - 1}]] $fanout] \
        [split_by_location [lrange $items $first_count end] $fanout]]
}

# Centre of a pin in dbu
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffer a port's net as a tree of equal depth: every load hangs on a leaf
# buffer, the leaves on buffers of their own, and so on up to one buffer
# at the pin. No load then sits on the port's net or on a trunk, where the
# timer would see it early.
proc buffer_port_tree {port fanout buffer_cell delay_stages} {
    set db_block [ord::get_db_block]
    set bterm [$db_block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    set net_name [[$bterm getNet] getName]

    # Add levels until the port buffer can drive what is left
    set loads [lmap iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    set level 0
    set buffers 0
    while {[llength $loads] > $fanout} {
        set items [lmap iterm $loads {concat [list $iterm] [pin_center $iterm]}]
        set next {}
        set index 0
        foreach group [split_by_location $items $fanout] {
            set x 0.0
            set y 0.0
            set pins {}
            foreach item $group {
                lassign $item iterm pin_x pin_y
                set x [expr {$x + $pin_x / double([llength $group])}]
                set y [expr {$y + $pin_y / double([llength $group])}]
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
            set name ${port}_tree_${level}_$index
            set buffer [insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins \
                -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
                -buffer_name $name -net_name $name]
            lappend next [[sta::sta_to_db_inst $buffer] findITerm A]
            incr index
            incr buffers
        }
        set loads $next
        incr level
    }

    # Drive the top level from a buffer at the pin and any delay stages behind
    # it. Each insertion goes next to the port, so the port buffer comes last.
    for {set stage 0} {$stage < $delay_stages} {incr stage} {
        insert_buffer -buffer_cell $buffer_cell -net $net_name -location [port_buffer_location $bterm] \
            -buffer_name ${port}_delay_$stage -net_name ${port}_delay_$stage
        incr buffers
    }
    insert_buffer -buffer_cell $buffer_cell -net $net_name -location [port_buffer_location $bterm] \
        -buffer_name ${port}_port -net_name ${port}_port
    incr buffers
    puts "FLOW-SCAN $port: $buffers buffers in [expr {$level + 1}] levels, at most $fanout loads each"
}

# Place a port buffer just inside the core, level with the pin, in microns
proc port_buffer_location {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [pin_center $bterm] pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Buffer every scan output at its pin. buffer_ports passes them over, since
# scan_mode holds them constant in the functional constraints.
set scan_output_buffer BUFx2_ASAP7_75t_L
set buffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {![string match scan_out* $port]} {
        continue
    }
    set name [string map {[ _ ] {}} $port]_port
    insert_buffer -buffer_cell $scan_output_buffer -net [sta::find_net [[$bterm getNet] getName]] \
        -location [port_buffer_location $bterm] -buffer_name $name -net_name $name
    incr buffered
}
puts "FLOW-SCAN buffered $buffered scan outputs"

# Buffer scan_en as a tree, so that its delay to the scan flops and clock
# gates is timed in shift and its hold can be repaired. Three stages at the
# root add about 40 ps at the fast corner, where the tree alone left the
# flops clocked 75 ps after the mean 24 ps short of hold. The flow repairs
# hold in func only, where scan_en is held.
# Buffer scan_mode the same way, for slew alone, since every mode holds it.
set scan_tree_fanout 16
set scan_tree_buffer BUFx4_ASAP7_75t_R
buffer_port_tree scan_en $scan_tree_fanout $scan_tree_buffer 3
buffer_port_tree scan_mode $scan_tree_fanout $scan_tree_buffer 0

# Repair slew on the scan nets with the scan ports free, then hold them again
# as the functional constraints do. repair_design passes by nets that case
# analysis holds constant, which left up to 2.3 ns of slew on the top's scan
# nets across its 422 um height.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]
