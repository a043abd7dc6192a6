# Scan flop swap
set db_block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$db_block findNet scan_en]
if {$scan_enable eq "NULL"} {
    fail "no scan_en net on $design"
}

# Replace each DFFHQNx<n> by SDFHx<n> of the same flavour. Both give QN as
# the inverse of the captured D, so the functional netlist is unchanged and
# only the chain data is inverted at each stage.
set swapped 0
foreach inst [$db_block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        fail "no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $db_block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

# Refuse any plain flop left over
set plain 0
foreach inst [$db_block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
        puts "FLOW-ERROR: [$inst getName] ($name) has no scan twin"
        incr plain
    }
}
if {$plain} {
    fail "$plain flops left without scan"
}
puts "FLOW-SCAN swapped $swapped flops to SDFH"
