# Held route of the trigger holdoff ECO, one round in a session of its own (eco/holdoff_common.tcl,
# holdoff_held_route): the DEF that eco/holdoff_hold.py wrote, or the last round's, is routed with
# the kept nets held as special wires. Each held net that the router's violations name after the
# round is released: its special wires are taken off, and the next round routes it again.
# A round that starts again from a DEF, rather than a second route in the same session, gives the
# released nets their guides: in a second route of one session the detailed router stopped on
# DRT-0218 (guide not connected) for 11 of 437 released nets.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(HOLDOFF_ROUND_IN)
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/eco/holdoff_common.tcl
holdoff_routing_resources
# The global router counts the held nets' special wires as no blockage: with them alone, it put
# the nets to route on met1 and met2 (demand 441 on met3 and 238 on met4, against 10,111 and 10,564)
# with the resources of an empty die, and the detailed router found 15,608 violations in its first
# pass. Each held wire is therefore an obstruction for the global route alone, as the kept wires
# of a database are.
set obstructions {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
puts "holdoff_held_round: [llength $obstructions] held wires as obstructions for the global route"
global_route -congestion_iterations 30 -allow_congestion -verbose
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
# The nets that the last round released get their wires from before the route back once the global
# router has given them guides, so that the detailed router moves only their parts that meet a
# violation instead of routing them again from the start. With the wires back before the global
# route, it gave no net a guide, and the detailed router stopped on DRT-0626.
if {$::env(HOLDOFF_ROUND_RESTORE) ne ""} {
    source $::env(PROJECT_DIR)/eco/holdoff_held.tcl
    set start [odb::dbDatabase_create]
    odb::read_lef $start $::env(TECH_LEF)
    odb::read_lef $start $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        odb::read_lef $start $lef
    }
    set before [[odb::read_def [$start getTech] $::env(HOLDOFF_ROUND_START)] getBlock]
    set listing [open $::env(HOLDOFF_ROUND_RESTORE)]
    set restored 0
    foreach name [split [read $listing] \n] {
        if {$name eq ""} {
            continue
        }
        holdoff_copy_wire [$before findNet $name] [$block findNet $name] [ord::get_db_tech] $block
        incr restored
    }
    close $listing
    odb::dbDatabase_destroy $start
    puts "holdoff_held_round: $restored released nets start from their wires before the route"
}
set started [clock seconds]
detailed_route -output_drc $::env(HOLDOFF_ROUND_DRC) -droute_end_iter $::env(HOLDOFF_ROUND_PASSES) -verbose 1
set named [dict create]
set violations 0
set report [open $::env(HOLDOFF_ROUND_DRC)]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    } elseif {[string match "*srcs:*" $line]} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set named $name $net
            }
        }
    }
}
close $report
dict for {name net} $named {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
        $iterm clearSpecial
    }
}
set listing [open $::env(HOLDOFF_ROUND_RELEASED) w]
foreach name [dict keys $named] {
    puts $listing $name
}
close $listing
puts "holdoff_held_round: [expr {[clock seconds] - $started}] s, $violations violations, [dict size $named] held nets released"
write_def $::env(HOLDOFF_ROUND_OUT)
