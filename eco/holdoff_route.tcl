# Routing stage of the trigger holdoff ECO: the nets that the edit stage (eco/holdoff_eco.tcl) left
# without wires are routed again, around the wires that it kept.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLDOFF_EDIT_OUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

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

# GLOBAL ROUTE
# The edit stage changed the netlist in a session of its own, so each net to route again is marked
# for the incremental global route by taking one of its pins off and on again. The router keeps the
# database's guides for every other net. A global route of every net instead counted the kept wires
# on top of the flow's layer adjustments, overflowed by over 1,000 tracks, and left the detailed
# router 27,000 violations (trial R30). No capacity on met1 to met3 over the macros changed nothing
# in the incremental route (trial R30).
proc mark_dirty {nets} {
    foreach net $nets {
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    }
}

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

source $::env(PROJECT_DIR)/flow/global_route.tcl
global_route -start_incremental
mark_dirty [dict values $touched]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_holdoff.rpt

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

set listing [open $::env(HOLDOFF_ROUTED_NETS) w]
dict for {name net} $touched {
    puts $listing $name
}
close $listing
write_db $::env(HOLDOFF_DROUTE_OUT)
