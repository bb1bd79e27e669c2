# Antenna stages of the trigger holdoff ECO: antenna repair on the repair stage's database
# (eco/holdoff_repair.tcl), and, with HOLDOFF_ANTENNA_FINISH set to 1, filler, the scan chain report
# and the ECO's figures as well. The stage runs twice (eco/holdoff.mk): after the repair stage, and
# again after a second repair stage that times and repairs what the first antenna stage's route
# changed (review row H21); only the second finishes. Each writes the nets that the ECO has routed
# again so far to HOLDOFF_ANTENNA_NETS, which the next stage reads as the nets that it may change.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLDOFF_DROUTE_OUT)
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
set listing [open $::env(HOLDOFF_ROUTED_NETS)]
while {[gets $listing name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
close $listing

# ANTENNAS
# The router's antenna repair stopped on a segmentation fault in setDiodeLoc (dbInst::getBBox) on
# this database, in the routing session and in a session of its own (trial R30, run R31), which
# suits a database whose removed cells left holes in its instance table. Diodes are therefore put
# in here: one sky130_fd_sc_hd__diode_2 beside each gate pin that check_antennas names, legalized
# with every other cell locked. The nets that gained a diode lose their wires and are routed again:
# by the held route (eco/holdoff_held.tcl) where HOLDOFF_ANTENNA_ROUTE is held, else by a global
# route of every net (which routes the nets without wires alone) and the detailed router on the
# live database. Up to three rounds; what is left is judged by the sign-off's antenna check.
# The free route is the default (eco/holdoff.mk): in run R44 the held route's first antenna round
# (34 nets to route, with the 57 nets over the two known access pins' cells kept free) released
# 366 held nets beside the new diodes, whose cells sit under kept wires, and 73 of the 446 nets
# whose wires it copied had been release 1.2's, against some 60 for the whole free route of R43's
# first antenna stage (own counts by wire length).
source $::env(PROJECT_DIR)/eco/holdoff_common.tcl
holdoff_routing_resources
source $::env(PROJECT_DIR)/flow/clock_guides.tcl
# HOLDOFF_ANTENNA_ROUTE set to held routes the nets that gained a diode by the held route instead
# (eco/holdoff_held.tcl), with the nets over the cells of the known access pins kept free.
set held_route [expr {[info exists ::env(HOLDOFF_ANTENNA_ROUTE)] && $::env(HOLDOFF_ANTENNA_ROUTE) eq "held"}]
if {$held_route} {
    source $::env(PROJECT_DIR)/eco/holdoff_held.tcl
    set ::env(HOLDOFF_HELD_PINS) $::env(HOLDOFF_ANTENNA_ACCESS_PINS)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(HOLDOFF_ANTENNA_STEM)_drc.rpt -droute_end_iter 64 -verbose 1]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

# Gate pins over the rule, from check_antennas' report: {net inst pin} for each.
proc antenna_pins {report} {
    set found {}
    set net ""
    set pin ""
    set listing [open $report]
    while {[gets $listing line] >= 0} {
        if {[regexp {^Net: (.*)$} $line -> net]} {
            set pin ""
        } elseif {[regexp {^  Pin: +(\S+) \(} $line -> pin]} {
        } elseif {[string match *(VIOLATED)* $line]} {
            if {$net eq "" || $pin eq ""} {
                error "holdoff_antennas: a violation in $report outside a net and pin"
            }
            if {[lsearch -exact $found [list $net $pin]] < 0} {
                lappend found [list $net $pin]
            }
        }
    }
    close $listing
    return $found
}

# The detailed router can stop on a pin without an access point (DRT-1231) beside a new diode, as in
# the routing stage. The stage is then run again from the routed database with the nets of the pins
# that its log named routed again from the start too (eco/holdoff.mk). Those nets lose their wires
# only when a round routes at all: every detailed route also moves kept wires beside the nets that
# it routes.
set access_nets [dict create]
if {[file exists $::env(HOLDOFF_ANTENNA_ACCESS_PINS)]} {
    set listing [open $::env(HOLDOFF_ANTENNA_ACCESS_PINS)]
    while {[gets $listing pin] >= 0} {
        if {[string match #* $pin] || $pin eq ""} {
            continue
        }
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        dict set access_nets [$net getName] $net
        puts "holdoff_antennas: $pin without an access point, [$net getName] routed again if a round routes"
    }
    close $listing
}

set diodes 0
set new_diodes [dict create]
# Diodes are numbered on from those of an earlier antenna stage.
set diode_number 0
while {[$block findInst holdoff_diode[expr {$diode_number + 1}]] ne "NULL"} {
    incr diode_number
}
for {set round 1} {$round <= 3} {incr round} {
    set report $::env(REPORTS_DIR)/$::env(HOLDOFF_ANTENNA_STEM)_round$round.log
    check_antennas -report_file $report
    set pins [antenna_pins $report]
    puts "holdoff_antennas: round $round, [llength $pins] gate pins over the rule"
    if {[llength $pins] == 0} {
        break
    }
    set nets [dict create]
    if {$round == 1} {
        set nets $access_nets
        dict for {name net} $access_nets {
            dict set touched $name $net
        }
    }
    foreach entry $pins {
        lassign $entry net_name pin_name
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "holdoff_antennas: no cell $inst_name"
        }
        set net [[$inst findITerm $term] getNet]
        set diode [odb::dbInst_create $block $diode_master holdoff_diode[incr diode_number]]
        incr diodes
        dict set new_diodes [$diode getName] 1
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        # An SRAM input pin net is dont_touch (flow/sram_drivers.tcl); a diode adds a load to it and
        # moves neither its driver nor its pin, so the mark is lifted for the connection alone.
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm DIODE] connect $net
        $net setDoNotTouch $kept
        dict set nets [$net getName] $net
        dict set touched [$net getName] $net
    }
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_diodes [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {$held_route} {
        foreach name [holdoff_held_route $::env(HOLDOFF_ANTENNA_STEM)$round] {
            dict set touched $name [$block findNet $name]
        }
    } else {
        global_route -congestion_iterations 30 -allow_congestion -verbose
        hold_trunk_guides
        detailed_route {*}$route_args
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(HOLDOFF_ANTENNA_STEM).log
puts "holdoff_antennas: $diodes diodes added"
set listing [open $::env(HOLDOFF_ANTENNA_NETS) w]
foreach name [lsort [dict keys $touched]] {
    puts $listing $name
}
close $listing

# The first antenna stage ends here: the second repair stage times its result.
if {!$::env(HOLDOFF_ANTENNA_FINISH)} {
    write_db $::env(HOLDOFF_OUT)
} else {

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# SCAN CHAINS
# Each chain is traced back from its scan output through buffers and delay cells, and the chain
# report is written again with the new lengths.
set domains [dict create]
set report [open $::env(HOLDOFF_CHAINS_IN)]
gets $report
while {[gets $report line] >= 0} {
    dict set domains [lindex $line 0] [lindex $line 1]
}
close $report
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(HOLDOFF_CHAINS_OUT) w]
puts $report [format "%-6s %-10s %7s %10s  %-50s %s" chain domain length wire_um first last]
dict for {chain domain} $domains {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set flops {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "holdoff_route: chain $chain ends at undriven net [$net getName]"
        }
        set inst [$driver getInst]
        if {[string match scan_in_buffer* [$inst getName]]} {
            break
        }
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
            set net [[$inst findITerm SCD] getNet]
        } else {
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                error "holdoff_route: chain $chain passes [$inst getName], which is no buffer"
            }
            set net [$input getNet]
        }
    }
    set flops [lreverse $flops]
    set wire 0
    set last ""
    foreach inst $flops {
        set here [center $inst]
        if {$last ne ""} {
            set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
    }
    puts $report [format "%-6d %-10s %7d %10.0f  %-50s %s" $chain $domain [llength $flops] \
        [expr {$wire / double($dbu)}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts "holdoff_route: chain $chain $domain [llength $flops] flops"
}
close $report

# FIGURES
# Nets routed again are those that lost their wires here or in the edit stage.
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr added
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
        incr rerouted
    }
}
puts "holdoff_route: cells added $added with antenna diodes, nets routed again $rerouted"

# The boxes of the die, the macros, the new cells and the removed ones, for the picture of the patch
# (eco/patch_picture.py).
set boxes [open $::env(HOLDOFF_BOXES) w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        puts $boxes "macro [box_of $inst]"
    } elseif {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $boxes "added [box_of $inst]"
    }
}
set listing [open $::env(HOLDOFF_REMOVED)]
while {[gets $listing line] >= 0} {
    puts $boxes "removed [lrange $line 1 end]"
}
close $listing
close $boxes

write_db $::env(HOLDOFF_OUT)
}
