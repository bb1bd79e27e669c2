# Antenna and finishing stage of the trigger holdoff ECO, on the routed database of
# eco/holdoff_route.tcl: antenna repair, filler, the scan chain report and the ECO's figures.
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
# The antenna repair needs the global router's state of every net. A global route in this session
# routes no net, since every one has its wires, and gives it that. In the routing stage's session,
# started incrementally, the repair stopped on a segmentation fault (trial R30).
source $::env(PROJECT_DIR)/flow/global_route.tcl
source $::env(PROJECT_DIR)/flow/antenna_repair.tcl
source $::env(PROJECT_DIR)/flow/clock_guides.tcl
global_route -allow_congestion -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/holdoff_antenna_drc.rpt -droute_end_iter 64 -verbose 1]
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
    repair_antennas_on_kept_nets
    hold_trunk_guides
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/holdoff_antennas.log
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
}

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
