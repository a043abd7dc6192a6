# Block views for the level above
source [file join [file dirname [info script]] common.tcl]

# Load the latest database of the block at the slow corner
load_stage $out/3_place.odb slow $sdc_func
estimate_parasitics -placement

# Write the abstract and the slow timing model. Both come from the placed
# database until the block is routed, so their delays are estimates.
file mkdir $out/views
write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
write_timing_model -library_name ${design}_slow $out/views/${design}_slow.lib
