# ECO detailed route of one round: ECO_PRE names the database that
# flow/route_eco.tcl wrote, ECO_OUT the routed one, ECO_LOG this stage's log
source [file join [file dirname [info script]] common.tcl]
set eco_pre [expr {[info exists ::env(ECO_PRE)] ? $::env(ECO_PRE) : "5_eco_pre"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_eco"}]
set eco_log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "eco_route.log"}]

# Fill with every flavour, since a row segment between cells of one flavour
# takes that flavour's filler (DPL-0050 with the first flavour alone)
set fills {}
foreach vt $vt_list {
    foreach cell $fill_cells {
        lappend fills [regsub {_L$} $cell _$vt]
    }
}

read_db $out/$eco_pre.odb
source $root/flow/routing_layers.tcl
set_stage_routing_layers

# Take the wires off the nets whose pins had no access point in an earlier
# attempt, so that the router draws them from their guides
set no_access $out/eco_no_access.txt
if {[file exists $no_access]} {
    set handle [open $no_access]
    foreach name [split [string trim [read $handle]] \n] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "FLOW-ECO routing $name again"
        }
    }
    close $handle
}

# Route in detail. The router can stop on a pin that has no access point
# (DRT-1231), and a retry in the same session starts from its half-written
# state, so the net is listed and the session ends with status 3 for the
# next attempt.
set iterations [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 12}]
timed detailed_route {
    if {[catch {detailed_route -output_drc $out/${eco_out}_drc.rpt -droute_end_iter $iterations \
            -or_seed 1 -or_k 1 -verbose 1} message]} {
        set stage_log $out/$eco_log
        if {![string match *DRT-1231* $message] || ![file exists $stage_log]} {
            fail "detailed route: $message"
        }
        set handle [open $stage_log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
        close $handle
        set pin [lindex $pins end]
        set slash [string last / $pin]
        set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            fail "detailed route: no instance for $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        set handle [open $no_access a]
        puts $handle [$net getName]
        close $handle
        puts "FLOW-ECO pin $pin has no access point, [$net getName] listed for the next attempt"
        exit 3
    }
}

filler_placement $fills
global_connect
check_placement -verbose
write_db $out/$eco_out.odb
