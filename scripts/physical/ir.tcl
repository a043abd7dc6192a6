# Static IR drop of the flat unit

set root [pwd]
set database $::env(IR_DB)
set partition_database $::env(IR_PARTITION_DB)
set partition_master $::env(IR_PARTITION_MASTER)
set level $::env(IR_LEVEL)
set loads $::env(IR_LOADS)
set nets $::env(IR_NETS)
set supply $::env(IR_SUPPLY)
set layer_rc $::env(IR_LAYER_RC)
set bumps $::env(IR_BUMPS)
set bump_size $::env(IR_BUMP_SIZE)
set out_dir $::env(IR_OUT_DIR)
source $root/flow/libs.tcl

proc fail {message} {
    puts "IR-ERROR: $message"
    exit 1
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Mirror flags {x y} of an orientation, and back
proc mirror_flags {orient} {
    switch $orient {
        R0 { return {0 0} }
        MY { return {1 0} }
        MX { return {0 1} }
        R180 { return {1 1} }
        default { fail "orientation $orient cannot be merged" }
    }
}

proc flags_orient {flip_x flip_y} {
    return [dict get {00 R0 10 MY 01 MX 11 R180} "$flip_x$flip_y"]
}

# Copy the cells and supply wires of the partition's database into the block
# at the place of one of its instances, then remove that instance. Vias are
# copied box by box, mirrored with the instance, so that the solver counts the
# same cuts.
proc merge_partition {block partition_block inst nets} {
    set db [$block getDataBase]
    set tech [$db getTech]
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set die [$partition_block getDieArea]
    if {[$die dx] != $x1 - $x0 || [$die dy] != $y1 - $y0} {
        fail "$name is [expr {$x1 - $x0}] x [expr {$y1 - $y0}] dbu, and its database [$die dx] x [$die dy]"
    }
    lassign [mirror_flags [$inst getOrient]] flip_x flip_y

    # Place a copy of every cell
    set cells 0
    foreach child [$partition_block getInsts] {
        set master [$db findMaster [[$child getMaster] getName]]
        if {$master eq "NULL"} {
            fail "master [[$child getMaster] getName] of $name is not loaded"
        }
        set copy [odb::dbInst_create $block $master "$name/[$child getName]"]
        lassign [mirror_flags [$child getOrient]] child_x child_y
        set child_box [$child getBBox]
        set left [expr {$flip_x ? $x1 - [$child_box xMax] : $x0 + [$child_box xMin]}]
        set bottom [expr {$flip_y ? $y1 - [$child_box yMax] : $y0 + [$child_box yMin]}]
        $copy setOrient [flags_orient [expr {$child_x ^ $flip_x}] [expr {$child_y ^ $flip_y}]]
        $copy setLocation $left $bottom
        $copy setPlacementStatus FIRM
        incr cells
    }

    # Copy the supply wires and vias
    set shapes 0
    foreach net_name $nets {
        set partition_net [$partition_block findNet $net_name]
        if {$partition_net eq "NULL"} {
            fail "net $net_name is not in the partition's database"
        }
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        foreach partition_swire [$partition_net getSWires] {
            foreach shape [$partition_swire getWires] {
                set type [$shape getWireShapeType]
                if {![$shape isVia]} {
                    set layer [$tech findLayer [[$shape getTechLayer] getName]]
                    set sx0 [expr {$flip_x ? $x1 - [$shape xMax] : $x0 + [$shape xMin]}]
                    set sx1 [expr {$flip_x ? $x1 - [$shape xMin] : $x0 + [$shape xMax]}]
                    set sy0 [expr {$flip_y ? $y1 - [$shape yMax] : $y0 + [$shape yMin]}]
                    set sy1 [expr {$flip_y ? $y1 - [$shape yMin] : $y0 + [$shape yMax]}]
                    odb::dbSBox_create $swire $layer $sx0 $sy0 $sx1 $sy1 $type
                    incr shapes
                    continue
                }
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                set via_name "merged_[$via getName]_$flip_x$flip_y"
                set copy [$block findVia $via_name]
                if {$copy eq "NULL"} {
                    set copy [odb::dbVia_create $block $via_name]
                    foreach via_box [$via getBoxes] {
                        set bx0 [expr {$flip_x ? -[$via_box xMax] : [$via_box xMin]}]
                        set bx1 [expr {$flip_x ? -[$via_box xMin] : [$via_box xMax]}]
                        set by0 [expr {$flip_y ? -[$via_box yMax] : [$via_box yMin]}]
                        set by1 [expr {$flip_y ? -[$via_box yMin] : [$via_box yMax]}]
                        odb::dbBox_create $copy [$tech findLayer [[$via_box getTechLayer] getName]] $bx0 $by0 $bx1 $by1
                    }
                }
                lassign [$shape getViaXY] via_x via_y
                set via_x [expr {$flip_x ? $x1 - $via_x : $x0 + $via_x}]
                set via_y [expr {$flip_y ? $y1 - $via_y : $y0 + $via_y}]
                odb::dbSBox_create $swire $copy $via_x $via_y $type
                incr shapes
            }
        }
    }
    odb::dbInst_destroy $inst
    return [list $cells $shapes]
}

foreach path [list $database $partition_database] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $out_dir

# Give M8 and M9 their sheet resistance. The kit leaves them at zero, which
# stops the solver with PSM-0021. set_layer_rc takes ohms per metre of the
# layer's default width here, because no Liberty sets other units.
foreach {layer_name ohms} $layer_rc {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        fail "layer $layer_name is not in the technology"
    }
    set width [expr {[microns [$layer getWidth]] * 1e-6}]
    set_layer_rc -layer $layer_name -resistance [expr {$ohms / $width}]
    puts "IR: $layer_name set to $ohms ohm/sq"
}
set_debug_level PSM resistance 1

# Load the masters that only the partition uses
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $partition_database
set partition_block [[$partition_db getChip] getBlock]
set missing {}
foreach child [$partition_block getInsts] {
    set master_name [[$child getMaster] getName]
    if {[[ord::get_db] findMaster $master_name] eq "NULL" && $master_name ni $missing} {
        lappend missing $master_name
    }
}
foreach master_name $missing {
    if {![file exists $lef_dir/$master_name.lef]} {
        fail "$master_name of the partition has no LEF in the kit"
    }
    read_lef $lef_dir/$master_name.lef
}

# Merge the partition into each of its instances
set start [clock seconds]
set copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    lassign [merge_partition $block $partition_block $inst $nets] cells shapes
    puts "IR-MERGE\t$level\t$name\t$cells\t$shapes"
    incr copies
}
if {!$copies} {
    fail "$database holds no $partition_master"
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
puts [format "IR: merged %d copies of %s in %d s, %d instances" $copies $partition_master \
    [expr {[clock seconds] - $start}] [llength [$block getInsts]]]

# Report the supply layers of each net
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "net $net_name is not in $database"
    }
    set_pdnsim_net_voltage -net $net_name -voltage [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
    set top_layer ""
    set top_level 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                set top_level [[$box getTechLayer] getRoutingLevel]
                set top_layer [[$box getTechLayer] getName]
            }
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    puts "IR-GRID\t$level\t$net_name\t$top_layer\t[join [lsort -unique $pin_layers] ,]"
}

# Write a source file for each net from the bump list. Every bump must sit on a
# shape of its own net on the bump layer, or the solver would quietly move it
# to the nearest node.
if {![file exists $bumps]} {
    fail "bump file $bumps is missing"
}
set handle [open $bumps]
set lines [split [read $handle] \n]
close $handle
set source_files [dict create]
set placed [dict create]
set landed [dict create]
set bump_layers [dict create]
foreach net_name $nets {
    dict set source_files $net_name [open $out_dir/$level.$net_name.vsrc w]
    dict set placed $net_name 0
    dict set landed $net_name 0
}
set number 0
set dbu [$block getDbUnitsPerMicron]
set half [expr {$bump_size / 2.0}]
foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
        continue
    }
    if {[llength $line] != 4 || ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
        fail "$bumps line $number: cannot read '$line'"
    }
    lassign $line net_name layer_name x y
    if {![dict exists $source_files $net_name]} {
        fail "$bumps line $number: net $net_name is not analysed"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        fail "$bumps line $number: layer $layer_name is not in the technology"
    }
    dict set bump_layers $net_name $layer_name 1
    set x0 [expr {round(($x - $half) * $dbu)}]
    set y0 [expr {round(($y - $half) * $dbu)}]
    set x1 [expr {round(($x + $half) * $dbu)}]
    set y1 [expr {round(($y + $half) * $dbu)}]
    set hit 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer &&
                [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                set hit 1
                break
            }
        }
        if {$hit} break
    }
    dict incr placed $net_name
    dict incr landed $net_name $hit
    set voltage [expr {[[$block findNet $net_name] getSigType] eq "GROUND" ? 0.0 : $supply}]
    puts [dict get $source_files $net_name] "$x, $y, $bump_size, $voltage"
}
foreach net_name $nets {
    close [dict get $source_files $net_name]
    set layers [expr {[dict exists $bump_layers $net_name] ? [join [dict keys [dict get $bump_layers $net_name]] ,] : "none"}]
    puts "IR-BUMPS\t$level\t$net_name\t$layers\t[dict get $placed $net_name]\t[dict get $landed $net_name]"
}

# Map the names of the load tables to instances
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set scene [sta::cmd_scene]

# Find instances whose supply pin is not on the net, because the solver draws
# no current for them
set floating [dict create]
foreach net_name $nets {
    set net [$block findNet $net_name]
    set kind [$net getSigType]
    set names {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq $kind && [$iterm getNet] ne $net} {
                lappend names [string map {\\ {}} [$inst getName]]
                break
            }
        }
    }
    dict set floating $net_name $names
    puts "IR: $level $net_name has [llength $names] instances with a $kind pin off the net"
}

foreach {load table} $loads {
    # Load the instance powers of this workload
    if {![file exists $table]} {
        fail "load table $table is missing"
    }
    set handle [open $table]
    set count 0
    set ended 0
    set total 0.0
    set powers [dict create]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "end" && [llength $fields] == 2} {
            if {[lindex $fields 1] != $count} {
                fail "$table ends at [lindex $fields 1] instances after $count"
            }
            set ended 1
            break
        }
        if {[lindex $fields 0] ne "inst" || [llength $fields] != 3 || ![string is double [lindex $fields 2]]} {
            fail "$table: cannot read '$line'"
        }
        set name [lindex $fields 1]
        if {![dict exists $instances $name]} {
            fail "$table names $name, which is not in the merged unit"
        }
        psm::set_inst_power [dict get $instances $name] $scene [lindex $fields 2]
        dict set powers $name [lindex $fields 2]
        set total [expr {$total + [lindex $fields 2]}]
        incr count
    }
    close $handle
    if {!$ended} {
        fail "$table has no end record"
    }
    if {$count != [dict size $instances]} {
        fail "$table gives $count instances and the merged unit holds [dict size $instances]"
    }
    puts [format "IR: %s load %s, %d instances, %.3f mW" $level $load $count [expr {1e3 * $total}]]

    # Solve each net from the bumps
    foreach net_name $nets {
        set lost 0.0
        foreach name [dict get $floating $net_name] {
            set lost [expr {$lost + [dict get $powers $name]}]
        }
        puts [format "IR-FLOAT\t%s\t%s\t%s\t%d\t%.6e" $level $load $net_name [llength [dict get $floating $net_name]] $lost]
        puts [format "IR-RUN\t%s\t%s\t%s\t%.6e" $level $load $net_name $total]
        set start [clock seconds]
        analyze_power_grid -net $net_name -voltage_file $out_dir/$level.$load.$net_name.voltage.csv \
            -vsrc $out_dir/$level.$net_name.vsrc
        puts "IR-DONE\t$level\t$load\t$net_name\t[expr {[clock seconds] - $start}]"
    }
}
puts "IR-END\t$level"
