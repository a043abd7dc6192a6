# Floorplan stage
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_physical
read_timing slow
read_verilog $out/1_synth.v
link_design $design
set_dont_use $dont_use_cells
read_constraints $sdc_func

# Size the die. A level with hardened blocks takes its size from theirs.
# Otherwise cells are counted with their scan flops, and the die grows at a
# fixed aspect ratio when they do not fit at the target utilization.
if {[llength $hard_blocks]} {
    set block_master [[ord::get_db] findMaster [lindex $hard_blocks 0]]
    set block_width [ord::dbu_to_microns [$block_master getWidth]]
    set block_height [ord::dbu_to_microns [$block_master getHeight]]
    set die_width [expr {2 * $block_width + $spine_width + 2 * $core_margin}]
    set die_height [expr {ceil((2 * $block_height + $engine_gap + 2 * $core_margin) / 0.27) * 0.27}]
}
set cell_area 0.0
set macro_area 0.0
set macro_halo_area 0.0
set scan_growth [expr {0.3645 / 0.2916}]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] ni $hard_blocks} {
            set halo_width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $macro_halo}]
            set halo_height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $macro_halo}]
            set macro_halo_area [expr {$macro_halo_area + $halo_width * $halo_height - $area}]
        }
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $area * $scan_growth}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set width $die_width
set height $die_height
set free_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - $macro_area - $macro_halo_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "FLOW-SIZE cells %.0f um2, macros %.0f um2, free %.0f um2 in %.2f x %.2f um: %.1f%%" \
    $cell_area $macro_area $free_area $width $height [expr {100 * $utilization}]]
if {$utilization > $target_utilization && [llength $hard_blocks]} {
    fail [format "the cells need %.1f%% of the free area, over the target of %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
while {$utilization > $target_utilization} {
    set width [expr {$width + 0.54}]
    set height [expr {$width * $die_height / $die_width}]
    set free_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin) - $macro_area - $macro_halo_area}]
    set utilization [expr {$cell_area / $free_area}]
}
set height [expr {ceil($height / 0.27) * 0.27}]
if {$width != $die_width} {
    puts [format "FLOW-SIZE die grown to %.2f x %.2f um for %.1f%% utilization" $width $height [expr {100 * $utilization}]]
}

# Create the die, rows and tracks
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros, taps, power grid and pins
source $root/flow/$block/floorplan.tcl

# Swap every flop for its scan twin
source $root/flow/scan_swap.tcl
global_connect

# Check macros, supplies and pins
source $root/flow/checks.tcl
check_macros
check_supplies

write_db $out/2_floorplan.odb
write_verilog $out/2_floorplan.v
write_def $out/2_floorplan.def
