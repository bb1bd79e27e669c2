# Routing stage of the trigger holdoff ECO: the nets that the edit stage (eco/holdoff_eco.tcl) left
# without wires are routed again, around the wires that it kept.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLDOFF_EDIT_OUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/eco/holdoff_common.tcl

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set before [dict create]
set listing [open $::env(HOLDOFF_START_CELLS)]
while {[gets $listing line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
close $listing
set touched [dict create]
set listing [open $::env(HOLDOFF_TOUCHED)]
while {[gets $listing name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
close $listing

# The router can stop on a pin without an access point (DRT-1231) on a net that the patch did not
# touch. A stage that stopped so is run again from the edited database with those pins' nets routed
# again as well (eco/holdoff.mk), since a second route in the same session starts from the first
# one's unfinished state.
if {[file exists $::env(HOLDOFF_ACCESS_PINS)]} {
    set listing [open $::env(HOLDOFF_ACCESS_PINS)]
    while {[gets $listing pin] >= 0} {
        if {[string match #* $pin] || $pin eq ""} {
            continue
        }
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] $net
        puts "holdoff_route: $pin without an access point, [$net getName] routed again"
    }
    close $listing
}

# GLOBAL ROUTE
# A global route of every net routes the nets without wires alone, and counts the kept wires as
# blockages (run record, R31 trial 9 and R32), on the resources of holdoff_routing_resources
# (eco/holdoff_common.tcl), as in the edit stage's estimate. In run R31 an incremental global
# route, with each net marked by taking one of its pins off and on again, routed nothing, and the
# detailed router left the new nets without wires.
holdoff_routing_resources
proc unwired_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
                && [$net getWire] eq "NULL"} {
            lappend found $net
        }
    }
    return $found
}
set unwired [llength [unwired_nets]]
puts "holdoff_route: $unwired nets without wires before the global route, [dict size $touched] to route again"
# The overflow that is left lies beside the record table in segment_ctrl, where release 1.2's cells
# fill 55% of the core, and the detailed router clears it (run R32, trial b: 278 tracks of
# overflow, no violation after 17 passes). Freeing kept nets there until the global route had no
# overflow cost 191 nets more and did not speed the detailed router (trial e).
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_holdoff.rpt

# DETAILED ROUTE
# The core_clk trunk's guides are held to met3 and met4 before every detailed route, as in release
# 1.2's ECO (flow/clock_guides.tcl).
source $::env(PROJECT_DIR)/flow/clock_guides.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/holdoff_route_drc.rpt -droute_end_iter 64 -verbose 1]
proc route_patch {} {
    hold_trunk_guides
    detailed_route {*}$::route_args
}
route_patch

# A net with pins and no wires after the detailed route is an open that the router did not report
# (run R31): the stage fails on it.
set unwired [unwired_nets]
if {[llength $unwired] > 0} {
    foreach net [lrange $unwired 0 19] {
        puts "holdoff_route: [$net getName] has no wires"
    }
    error "holdoff_route: [llength $unwired] nets without wires after the detailed route"
}
set listing [open $::env(HOLDOFF_ROUTED_NETS) w]
dict for {name net} $touched {
    puts $listing $name
}
close $listing
write_db $::env(HOLDOFF_DROUTE_OUT)
