# Worst setup slack of a routed stage on its extracted wires, read as the ECO
# rounds read it (both corners loaded); flow/eco_more.sh decides on it
source [file join [file dirname [info script]] common.tcl]
set stage $::env(STAGE)
read_db $out/$stage.odb
read_timing {slow fast}
set_dont_use $::dont_use_cells
set_parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $out/$stage.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
puts [format "FLOW-ECO-PROBE %s setup %.3f ps" $stage [sta::time_sta_ui [sta::worst_slack_cmd max]]]
