# Repair stage of the trigger holdoff ECO (review row H6): slew, capacitance and setup repaired on
# the routed database's extracted parasitics, after eco/holdoff_route.tcl, and the changed nets
# routed again. The edit stage repairs on placement estimates, which read the patch's routed nets
# far too light: trial R37's sign-off found 157 pins over slew at ss (worst 7.331 ns, a net of
# 269.7 fF) and setup at -4.838 ns where the estimate had read +0.673 ns.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) "slow typ fast"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLDOFF_DROUTE_OUT)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/eco/holdoff_common.tcl
source $::env(PROJECT_DIR)/eco/holdoff_held.tcl

set before [dict create]
set listing [open $::env(HOLDOFF_START_CELLS)]
while {[gets $listing line] >= 0} {
    dict set before [lindex $line 0] [lrange $line 1 end]
}
close $listing
set routed [dict create]
set listing [open $::env(HOLDOFF_ROUTED_NETS)]
while {[gets $listing name] >= 0} {
    dict set routed $name 1
}
close $listing

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "holdoff_repair: no master $name"
    }
    return $found
}

# TIMING
# Function mode as sign-off times it, on OpenROAD's own extraction of the routed database. It is
# not sign-off's extraction, so the repair keeps margins.
# The extraction (eco/holdoff_extract.tcl, a session of its own for each corner, with the kit's
# rules for that corner) is read into its corner; read straight from the extractor, it reached one
# corner alone.
# Every net is first estimated from placement, with the capacitance scaled by
# HOLDOFF_REPAIR_CAP_SCALE, and then read from the extraction: a net that the repair changes is
# estimated again from placement. Without the estimate the changed nets fell back on wire load
# models (EST-0027) in trial R38, whose repair read setup at +0.011 ns where sign-off found -2.236.
# Trial R38's sign-off extraction at ss held 1.52 times the capacitance that the placement estimate
# gave the patch's nets, in sum.
set spef $::env(HOLDOFF_REPAIR_SPEF)
set ::env(SCAN_PORTS) held
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
holdoff_scale_layer_caps $::env(HOLDOFF_REPAIR_CAP_SCALE)
estimate_parasitics -placement
foreach corner {slow typ fast} {
    read_spef -corner $corner ${spef}_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3

# REPAIR
# As in the edit stage: only the nets that the ECO routed are free, and there are no pin swaps or
# gate clones. Release 1.2's cells (the edit stage's start cells) may be sized but take their old
# size back where a wider one does not fit in place, since they may not move; the patch's own cells
# may be sized and moved by the legalizer like the new buffers. In trial R39 this stage gave
# holdoff_gate472, a cell of the patch, its old size back since the wider one did not fit, held
# it, and sign-off found its output at 1.634 ns of slew at ss against 1.488.
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "holdoff_repair: repair held off [llength $held_nets] nets"
set held_clock [holdoff_hold_clock_network $block]
puts "holdoff_repair: repair held off [llength $held_clock] nets and cells of the clock network"
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set terminals_before [holdoff_net_terminals $block]
proc with_scan_free {args} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    {*}$args
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}
with_scan_free repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing -setup -setup_margin $::env(HOLDOFF_SETUP_MARGIN) -match_cell_footprint -skip_pin_swap -skip_gate_cloning -verbose

set segments [holdoff_row_segments $block]
set restored 0
set held_cells {}
for {set round 1} {1} {incr round} {
    set rows [holdoff_start_rows $block $before]
    set wider {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        set was [master [lindex [dict get $cells_before $name] 0]]
        if {$was ne [$inst getMaster] && [[$inst getMaster] getWidth] > [$was getWidth]
                && ![holdoff_fits_in_place $inst $rows $segments]} {
            lappend wider [list $inst $was]
        }
    }
    foreach entry $wider {
        lassign $entry inst was
        $inst swapMaster $was
        $inst setDoNotTouch 1
        lappend held_cells $inst
        incr restored
    }
    puts "holdoff_repair: repair round $round, [llength $wider] widened cells that do not fit in place given their old size back"
    if {[llength $wider] == 0 || $round == 3} {
        break
    }
    with_scan_free repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
    repair_timing -setup -setup_margin $::env(HOLDOFF_SETUP_MARGIN) -match_cell_footprint -sequence "buffer,split" -verbose
}
repair_timing -hold -hold_margin $::env(HOLDOFF_HOLD_MARGIN) -match_cell_footprint -verbose
with_scan_free repair_timing -hold -hold_margin $::env(HOLDOFF_HOLD_MARGIN) -match_cell_footprint -verbose
holdoff_release $held_nets
holdoff_release $held_cells
holdoff_release $held_clock

# Release 1.2's cells are locked in legalization, and a resized one keeps its place; the patch's
# cells and the new buffers may move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        dpl::set_padding_inst $inst $::env(HOLDOFF_PAD) $::env(HOLDOFF_PAD)
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, removed, exchanged, resized or moved lose their wires.
set touched [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] was_master was_location
        if {$was_master eq [[$inst getMaster] getName] && $was_location eq [$inst getLocation]} {
            continue
        }
        if {$was_location ne [$inst getLocation]} {
            if {[dict exists $before $name]} {
                error "holdoff_repair: $name, a cell of release 1.2, moved"
            }
            incr moved
        }
        if {$was_master ne [[$inst getMaster] getName]} {
            incr resized
        }
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [holdoff_changed_nets $block $terminals_before] {
    dict set touched [$net getName] $net
}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        error "holdoff_repair: $name was removed"
    }
}
if {[file exists $::env(HOLDOFF_REPAIR_ACCESS_PINS)]} {
    set listing [open $::env(HOLDOFF_REPAIR_ACCESS_PINS)]
    while {[gets $listing pin] >= 0} {
        if {[string match #* $pin] || $pin eq ""} {
            continue
        }
        regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        dict set touched [$net getName] $net
        puts "holdoff_repair: $pin without an access point, [$net getName] routed again"
    }
    close $listing
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "holdoff_repair: $added buffers added, $resized cells resized ($restored widened ones given their old size back), $moved cells of the patch moved, [dict size $touched] nets to route again"

# ROUTE
# As in the routing stage: the held route (eco/holdoff_held.tcl) routes the nets without wires,
# with every other signal net held, and no net with pins may be left without wires. A repair that
# changed nothing routes nothing. Before the held route, every detailed route also moved kept wires
# beside the nets that it routed (trial R38: 291 nets' wires changed in this stage for the 109 that
# it routed again).
if {[dict size $touched] > 0} {
    foreach name [holdoff_held_route repair] {
        dict set touched $name [$block findNet $name]
    }
} else {
    puts "holdoff_repair: nothing to route again, no detailed route"
}
set unwired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired] > 0} {
    error "holdoff_repair: [llength $unwired] nets without wires after the detailed route, first [lindex $unwired 0]"
}
dict for {name net} $routed {
    dict set touched $name 1
}
set listing [open $::env(HOLDOFF_REPAIRED_NETS) w]
foreach name [lsort [dict keys $touched]] {
    puts $listing $name
}
close $listing
write_db $::env(HOLDOFF_REPAIR_OUT)
