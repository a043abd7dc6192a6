# Global-route usage map
# Counts the route guides of every signal net over a grid of bins, layer by
# layer, against the layer's tracks, and writes the busiest layer's usage of
# each bin as x0,y0,x1,y1,percent for scripts/congestion_map.py.
# Environment: ROUTE_DB (a database with guides), USAGE_CSV, USAGE_BIN (um),
# USAGE_WINDOW (x0 y0 x1 y1 in um, optional).
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set bin [expr {int($::env(USAGE_BIN) * $dbu)}]
set die [$block getDieArea]
if {[info exists ::env(USAGE_WINDOW)] && $::env(USAGE_WINDOW) ne ""} {
    lassign $::env(USAGE_WINDOW) wx0 wy0 wx1 wy1
    set wx0 [expr {int($wx0 * $dbu)}]; set wy0 [expr {int($wy0 * $dbu)}]
    set wx1 [expr {int($wx1 * $dbu)}]; set wy1 [expr {int($wy1 * $dbu)}]
} else {
    set wx0 [$die xMin]; set wy0 [$die yMin]; set wx1 [$die xMax]; set wy1 [$die yMax]
}

# Count the length of guide on each layer in each bin, in dbu
array set used {}
set guides 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set x0 [expr {max([$box xMin], $wx0)}]
        set y0 [expr {max([$box yMin], $wy0)}]
        set x1 [expr {min([$box xMax], $wx1)}]
        set y1 [expr {min([$box yMax], $wy1)}]
        if {$x0 >= $x1 || $y0 >= $y1} {
            continue
        }
        set layer [[$guide getLayer] getName]
        set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
        # Skip guides of a single gcell along the layer, which stand for pin
        # access and vias rather than wire
        set along [expr {$horizontal ? [$box dx] : [$box dy]}]
        set across [expr {$horizontal ? [$box dy] : [$box dx]}]
        if {$along <= $across} {
            continue
        }
        incr guides
        for {set bx [expr {($x0 - $wx0) / $bin}]} {$bx <= ($x1 - 1 - $wx0) / $bin} {incr bx} {
            for {set by [expr {($y0 - $wy0) / $bin}]} {$by <= ($y1 - 1 - $wy0) / $bin} {incr by} {
                set cx0 [expr {max($x0, $wx0 + $bx * $bin)}]
                set cx1 [expr {min($x1, $wx0 + ($bx + 1) * $bin)}]
                set cy0 [expr {max($y0, $wy0 + $by * $bin)}]
                set cy1 [expr {min($y1, $wy0 + ($by + 1) * $bin)}]
                set length [expr {$horizontal ? $cx1 - $cx0 : $cy1 - $cy0}]
                set key $bx,$by,$layer
                if {[info exists used($key)]} {
                    set used($key) [expr {$used($key) + $length}]
                } else {
                    set used($key) $length
                }
            }
        }
    }
}
puts "route_usage: $guides guides in the window"

# Usage of a layer in a bin: guide length over the length of its tracks there
set handle [open $::env(USAGE_CSV) w]
puts $handle "x0,y0,x1,y1,usage"
array set worst {}
foreach key [array names used] {
    lassign [split $key ,] bx by layer
    set pitch [[$tech findLayer $layer] getPitch]
    set capacity [expr {double($bin) / $pitch * $bin}]
    set usage [expr {100.0 * $used($key) / $capacity}]
    if {![info exists worst($bx,$by)] || $usage > $worst($bx,$by)} {
        set worst($bx,$by) $usage
    }
}
foreach key [array names worst] {
    lassign [split $key ,] bx by
    puts $handle [format "%.3f,%.3f,%.3f,%.3f,%.1f" \
        [expr {double($wx0 + $bx * $bin) / $dbu}] [expr {double($wy0 + $by * $bin) / $dbu}] \
        [expr {double($wx0 + ($bx + 1) * $bin) / $dbu}] [expr {double($wy0 + ($by + 1) * $bin) / $dbu}] $worst($key)]
}
close $handle
puts "route_usage: wrote [array size worst] bins to $::env(USAGE_CSV)"
