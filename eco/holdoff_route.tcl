# Routing stage of the trigger holdoff ECO: the nets that the edit stage (eco/holdoff_eco.tcl) left
# without wires are routed again, around the wires that it kept.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLDOFF_EDIT_OUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/eco/holdoff_common.tcl
source $::env(PROJECT_DIR)/eco/holdoff_held.tcl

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

# ROUTE
# The nets without wires are routed with every other signal net held (holdoff_held_route,
# eco/holdoff_held.tcl); the held nets that the router's violations name are routed again too.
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
puts "holdoff_route: $unwired nets without wires before the route, [dict size $touched] to route again"
foreach name [holdoff_held_route route] {
    dict set touched $name [$block findNet $name]
}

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
