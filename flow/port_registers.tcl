# Port registers of the hardened blocks

# Find the register behind a block pin, through buffers and inverters: the
# flop that drives an input, or the flops whose data an output feeds
proc pin_registers {iterm} {
    set registers {}
    set nets [list [$iterm getNet]]
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set pins [list [$net getFirstOutput]]
            } else {
                set pins [$net getITerms]
            }
            foreach pin $pins {
                if {$pin eq "NULL"} {
                    continue
                }
                set inst [$pin getInst]
                set master [$inst getMaster]
                set pin_name [[$pin getMTerm] getName]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[$iterm isInputSignal] || $pin_name eq "D"} {
                        lappend registers $inst
                    }
                    continue
                }
                if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    lappend next [[$inst findITerm A] getNet]
                } elseif {$pin_name eq "A"} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $registers
}

# Seed every block's port registers in the band beside its pins and fix them
# for global placement. Each register goes at its pin's height, so the band
# keeps the block's bus order from north to south. Registers of neighbouring
# pins are staggered over a few columns, because a row (0.27 um) is taller
# than the pin pitch (0.24 um).
proc seed_port_registers {band columns} {
    set seeded {}
    set blocks 0
    set column_pitch [expr {($band - 1.0) / $columns}]
    foreach block [[ord::get_db_block] getInsts] {
        set master [$block getMaster]
        if {![$master isBlock] || [$master getName] ni $::hard_blocks} {
            continue
        }
        incr blocks
        set box [$block getBBox]
        set pins {}
        foreach iterm [$block getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {clk scan_mode scan_en}} {
                continue
            }
            set pin_box [$iterm getBBox]
            lappend pins [list $iterm [$pin_box xMin] [$pin_box xMax] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        }
        set pins [lsort -integer -decreasing -index 3 $pins]
        set index 0
        foreach pin $pins {
            lassign $pin iterm pin_x0 pin_x1 pin_y
            set east_side [expr {[$box xMax] - $pin_x1 < $pin_x0 - [$box xMin]}]
            foreach register [pin_registers $iterm] {
                if {$register in $seeded} {
                    continue
                }
                set width [[$register getMaster] getWidth]
                set step [ord::microns_to_dbu [expr {0.5 + ($index % $columns) * $column_pitch}]]
                if {$east_side} {
                    set x [expr {[$box xMax] + $step}]
                } else {
                    set x [expr {[$box xMin] - $step - $width}]
                }
                $register setLocation $x $pin_y
                $register setPlacementStatus FIRM
                lappend seeded $register
                incr index
            }
        }
    }
    puts "FLOW-PORTS [llength $seeded] port registers seeded beside the pins of $blocks blocks"
    return $seeded
}

# Let the placer and the legalizer move the seeded registers again
proc release_port_registers {registers} {
    foreach register $registers {
        $register setPlacementStatus PLACED
    }
}
