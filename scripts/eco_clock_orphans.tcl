# Clock pins that the tree left unconnected are joined on the routed database after the ECO, and
# only their nets are routed. With none left, the database is passed on as it is.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_OUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# The fillers go first and only signal nets are compared: taken before the fillers' removal, the
# counts changed on the supply nets alone, and run R12 routed again with no pin joined and stopped
# on two reset pins without an access point (DRT-1231).
remove_fillers
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [llength [$net getITerms]]
    }
}
global_route -start_incremental
source $::env(PROJECT_DIR)/flow/clock_orphans.tcl
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $before [$net getName]] || [llength [$net getITerms]] != [dict get $before [$net getName]]} {
        lappend changed $net
    }
}
if {[llength $changed] == 0} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    puts "eco_clock_orphans: nothing to join"
    exit
}
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched.
# Such pins, from an earlier attempt's log, have their nets routed again as well.
if {[info exists ::env(ECO_REROUTE_PINS)]} {
    foreach pin [split [string trim $::env(ECO_REROUTE_PINS)] " "] {
        if {$pin eq ""} {
            continue
        }
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
            error "eco_clock_orphans: no net at $pin"
        }
        lappend changed [[$inst findITerm $pin_name] getNet]
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_orphans.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_orphans_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_orphans_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
puts "eco_clock_orphans: [llength $changed] nets routed again, wrote $::env(ECO_OUT)"
