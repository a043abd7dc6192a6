# Detailed routing stage
source [file join [file dirname [info script]] common.tcl]

# Fill with every flavour, since a row segment between cells of one flavour
# takes that flavour's filler (DPL-0050 with the first flavour alone)
set fills {}
foreach vt $vt_list {
    foreach cell $fill_cells {
        lappend fills [regsub {_L$} $cell _$vt]
    }
}

read_db $out/5_1_grt.odb
source $root/flow/routing_layers.tcl
set_stage_routing_layers

# Route in detail. The make file sets the number of passes for each level.
set iterations [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
timed detailed_route {
    detailed_route -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log \
        -droute_end_iter $iterations -or_seed 1 -or_k 1 -verbose 1
}

# Fill the rows and join the fill to the rails
timed fill {
    filler_placement $fills
    global_connect
    check_placement -verbose
}

# Count what the router left
set violations 0
if {[file exists $out/route_drc.rpt]} {
    set handle [open $out/route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "FLOW-RESULT router_violations $violations"

write_db $out/5_route.odb
