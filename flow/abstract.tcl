# Block views for the level above
source [file join [file dirname [info script]] common.tcl]

# Load the block after its clock tree, at the slow corner alone
read_db $out/4_cts.odb
read_timing slow
set_dont_use $::dont_use_cells

# Drop the input drivers from the constraints. The timing model would
# otherwise count the clock port's driving cell into every arc, and the top
# would read hold at the block about 25 ps better than it is.
file mkdir $out/views
set handle [open $sdc_func]
set constraints [read $handle]
close $handle
set view_sdc $out/views/${design}_views.sdc
set handle [open $view_sdc w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $handle $line
    }
}
close $handle
set ::clock_tree_built 1
read_constraints $view_sdc
set_parasitics
estimate_parasitics -placement

# Write the abstract and the slow timing model. The block is not routed yet,
# so its delays are placement estimates.
write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
write_timing_model -library_name ${design}_slow $out/views/${design}_slow.lib
