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
# The extraction (eco/holdoff_extract.tcl, a session of its own) is read into each corner, as the
# flow's final report does; read straight from the extractor, it reached one corner alone.
set spef $::env(HOLDOFF_REPAIR_SPEF)
set ::env(SCAN_PORTS) held
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3

# REPAIR
# As in the edit stage: only the nets that the ECO routed are free, start cells may be sized but
# take their old size back where a wider one does not fit in place, and there are no pin swaps or
# gate clones.
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "holdoff_repair: repair held off [llength $held_nets] nets"
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc with_scan_free {args} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    {*}$args
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}
with_scan_free repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing -setup -setup_margin $::env(HOLDOFF_SETUP_MARGIN) -match_cell_footprint -skip_pin_swap -skip_gate_cloning -verbose

set core [$block getCoreArea]
proc start_rows {} {
    set rows [dict create]
    set ::macro_boxes {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::cells_before [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    return $rows
}
# A cell fits only inside one row segment: rows end at macros, not at the core's edge (trial R38's
# first attempt kept a widened cell that overhung its row's end, and the legalizer's check failed).
set row_boxes [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
proc fits_in_place {inst rows} {
    set box [$inst getBBox]
    if {[$box xMin] < [$::core xMin] || [$box xMax] > [$::core xMax]} {
        return 0
    }
    set in_row 0
    if {[dict exists $::row_boxes [$box yMin]]} {
        foreach segment [dict get $::row_boxes [$box yMin]] {
            lassign $segment x0 x1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
                set in_row 1
            }
        }
    }
    if {!$in_row} {
        return 0
    }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x0 x1 name
        if {$name ne [$inst getName] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            return 0
        }
    }
    foreach macro $::macro_boxes {
        lassign $macro x0 y0 x1 y1
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            return 0
        }
    }
    return 1
}
set restored 0
set held_cells {}
for {set round 1} {1} {incr round} {
    set rows [start_rows]
    set wider {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            continue
        }
        set was [master [lindex [dict get $cells_before $name] 0]]
        if {$was ne [$inst getMaster] && [[$inst getMaster] getWidth] > [$was getWidth]
                && ![fits_in_place $inst $rows]} {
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
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

# Only the new buffers move in legalization; every other cell is locked, and a resized cell keeps
# its place.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Nets whose pins were added, removed, resized or moved lose their wires.
set touched [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] was_master was_location
        if {$was_master eq [[$inst getMaster] getName] && $was_location eq [$inst getLocation]} {
            continue
        }
        if {$was_location ne [$inst getLocation]} {
            error "holdoff_repair: $name moved"
        }
        incr resized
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
puts "holdoff_repair: $added buffers added, $resized cells resized ($restored widened ones given their old size back), [dict size $touched] nets to route again"

# ROUTE
# As in the routing stage: a global route of every net routes the nets without wires alone, the
# core_clk trunk's guides are held, and no net with pins may be left without wires.
source $::env(PROJECT_DIR)/flow/global_route.tcl
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.00
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00
global_route -congestion_iterations 30 -allow_congestion -verbose
source $::env(PROJECT_DIR)/flow/clock_guides.tcl
hold_trunk_guides
detailed_route -output_drc $::env(REPORTS_DIR)/holdoff_repair_drc.rpt -droute_end_iter 64 -verbose 1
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
