# Final stage
source [file join [file dirname [info script]] common.tcl]
source $root/flow/checks.tcl

# Write the layout first, because extraction drops the router's patches
read_db $out/5_flavour.odb

# Rename each net that shares its name with an instance. The scan trees'
# buffers and their nets were given one name, and a Verilog reader refuses
# a cell and a wire of the same name in one module.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        continue
    }
    set suffix 0
    while {[[ord::get_db_block] findNet ${name}_net$suffix] ne "NULL"} {
        incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
}
puts "FLOW-FINAL renamed $renamed nets that shared a name with an instance"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# Extract parasitics once. The kit's rules have one corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef

# Time both corners on the extracted wires
read_timing {slow fast}
set_dont_use $::dont_use_cells
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
check_constraints
source $root/flow/report.tcl
report_stage final
