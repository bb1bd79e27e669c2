# Functional ECO of the trigger holdoff on release 1.2's routed database. The fan-in cones of the
# changed registers come from the patched netlist (eco/holdoff_cones.tcl), their old gates are swept,
# and only the new cells are placed and only the touched nets routed again.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) "slow typ fast"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLDOFF_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(HOLDOFF_CONES)

# TIMING
# Function mode as sign-off times it, on release 1.2's extracted parasitics. Nets that the ECO makes
# have none until they are routed, so the repair below estimates them.
set ::env(SCAN_PORTS) held
foreach {corner spef} [list slow $::env(HOLDOFF_SPEF_SLOW) typ $::env(HOLDOFF_SPEF_TYP) fast $::env(HOLDOFF_SPEF_FAST)] {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach {corner spef} [list slow $::env(HOLDOFF_SPEF_SLOW) typ $::env(HOLDOFF_SPEF_TYP) fast $::env(HOLDOFF_SPEF_FAST)] {
    read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# STARTING STATE
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wired_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wired_before [$net getName] 1
    }
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "holdoff_eco: no master $name"
    }
    return $found
}

# NEW REGISTERS
# The patched netlist's flops are plain, every flop of the database is its scan twin.
# The twins are the ones that the flow's scan swap chose for the same flops.
set scan_twin {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrbp_1
    sky130_fd_sc_hd__dfrbp_1 sky130_fd_sc_hd__sdfrbp_1
}
set new_registers {}
set changed_registers {}
foreach entry $cone_registers {
    lassign $entry name cell pins
    set inst [$block findInst $name]
    set new [expr {[string match $::env(HOLDOFF_NEW) $name]}]
    if {$new != ($inst eq "NULL")} {
        error "holdoff_eco: register $name is [expr {$new ? {new but in} : {changed but not in}}] the database"
    }
    if {$new} {
        if {![dict exists $scan_twin $cell]} {
            error "holdoff_eco: no scan twin for $cell of $name"
        }
        set inst [odb::dbInst_create $block [master [dict get $scan_twin $cell]] $name]
        lappend new_registers $inst
    } else {
        lappend changed_registers $inst
    }
}
puts "holdoff_eco: [llength $new_registers] new registers, [llength $changed_registers] changed"
if {[llength $new_registers] != $::env(HOLDOFF_NEW_COUNT) || [llength $changed_registers] != $::env(HOLDOFF_CHANGED_COUNT)} {
    error "holdoff_eco: expected $::env(HOLDOFF_NEW_COUNT) new and $::env(HOLDOFF_CHANGED_COUNT) changed registers"
}

# NETS OF THE PATCH
# Synthesis buffers are taken out, as the flow's floorplan does. A source net is the database's
# net on the same register pin. A register output that the database's flop lacks (Q_N of a flop
# that has Q alone) is made with an inverter.
set alias [dict create]
dict for {name cell} $cone_cells {
    lassign $cell cell_master pins
    if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $cell_master]} {
        dict set alias [dict get $pins X] [dict get $pins A]
    }
}
proc resolve {net} {
    while {[dict exists $::alias $net]} {
        set net [dict get $::alias $net]
    }
    return $net
}

set new_insts $new_registers
set created_nets {}
set eco_net [dict create]
set net_index 0
proc patch_net {name} {
    set name [resolve $name]
    if {[dict exists $::eco_net $name]} {
        return [dict get $::eco_net $name]
    }
    if {[dict exists $::cone_sources $name]} {
        lassign [dict get $::cone_sources $name] kind source pin
        if {$kind ne "register"} {
            error "holdoff_eco: source $name is a $kind, which the patch does not connect"
        }
        set inst [$::block findInst $source]
        if {$inst eq "NULL"} {
            error "holdoff_eco: source register $source is not in the database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block holdoff_net[incr ::net_index]]
                lappend ::created_nets $net
                $iterm connect $net
            }
        } else {
            set other [expr {$pin eq "Q_N" ? "Q" : "Q_N"}]
            set inverter [odb::dbInst_create $::block [master sky130_fd_sc_hd__inv_1] holdoff_inverter[incr ::net_index]]
            lappend ::new_insts $inverter
            [$inverter findITerm A] connect [[$inst findITerm $other] getNet]
            set net [odb::dbNet_create $::block holdoff_net$::net_index]
            lappend ::created_nets $net
            [$inverter findITerm Y] connect $net
        }
    } else {
        set net [odb::dbNet_create $::block holdoff_net[incr ::net_index]]
        lappend ::created_nets $net
    }
    dict set ::eco_net $name $net
    return $net
}

# CONE GATES
set gate_index 0
dict for {name cell} $cone_cells {
    lassign $cell cell_master pins
    if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} $cell_master]} {
        continue
    }
    set inst [odb::dbInst_create $block [master $cell_master] holdoff_gate[incr gate_index]]
    lappend new_insts $inst
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
}

# REGISTER INPUTS
# A changed register takes its new D alone. A new register's clock and reset are the tree's nets
# at the nearest database register that the same net reaches in the patched netlist.
set added_sinks [dict create]
proc anchor_net {net_name location} {
    lassign $location x y
    set best ""
    set distance 0
    foreach sink [dict get $::cone_anchors $net_name] {
        lassign $sink name pin
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$pin eq "CLK" && [dict exists $::added_sinks [$net getName]]
                && [dict get $::added_sinks [$net getName]] >= $::env(HOLDOFF_LEAF_SINKS)} {
            continue
        }
        lassign [center $inst] sx sy
        set here [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $here < $distance} {
            set best [[$inst findITerm $pin] getNet]
            set distance $here
        }
    }
    if {$best eq ""} {
        error "holdoff_eco: no database register carries $net_name"
    }
    dict incr ::added_sinks [$best getName]
    return $best
}

set old_d_nets {}
foreach entry $cone_registers {
    lassign $entry name cell pins
    set inst [$block findInst $name]
    set d [$inst findITerm D]
    if {[lsearch -exact $changed_registers $inst] >= 0} {
        set old [$d getNet]
        $d disconnect
        lappend old_d_nets $old
    }
    $d connect [patch_net [dict get $pins D]]
}

# SWEEP
# Gates whose outputs reach nothing any more are removed, back through the old cones, and so are
# antenna diodes left alone on a dead net.
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed {}
set removed_boxes {}
set lost_pins [dict create]
foreach net $old_d_nets {
    dict set lost_pins [$net getName] 1
}
set stack $old_d_nets
while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver NULL
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getInst] getMaster] eq [master sky130_fd_sc_hd__diode_2]} {
            lappend diodes [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} {
        continue
    }
    set cell [[$driver getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(s?e?df|s?dl(x|r|clkp))} $cell] || [[$driver getMaster] getType] ne "CORE"} {
        continue
    }
    set outputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            incr outputs
        }
    }
    if {$outputs > 0} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend stack [$iterm getNet]
            dict set lost_pins [[$iterm getNet] getName] 1
        }
    }
    foreach diode $diodes {
        lappend removed [$diode getName]
        lappend removed_boxes [box_of $diode]
        odb::dbInst_destroy $diode
    }
    lappend removed [$driver getName]
    lappend removed_boxes [box_of $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
set removed_names [dict create]
foreach name $removed {
    dict set removed_names $name 1
}
puts "holdoff_eco: [llength $removed] cells of the old cones removed"

# PLACEMENT
# The new cells are placed by the global placer with every start cell locked, so that only they
# move, and are then legalized. Before run R32 each new cell started at the mean of the cells that
# it connects, iterated 30 times, and was legalized from there: the cones' gates piled up on a few
# points, the legalizer spread them far, and the touched nets came to 222,614 um of half-perimeter
# wire, with two-pin nets of up to 930 um. On the same edited database the global placer took that
# to 171,864 um, and a global route of the touched nets from 584,043 um with 1,220 tracks of
# overflow to 391,230 um with 399 (run record, R32). The placer counts the locked cells and the
# macros in its density, so no new cell starts on a macro. A target density of 0.50 (the flow's
# own) and one free site beside each new cell, in the placer and the legalizer, left the global
# route 278 tracks of overflow, which the detailed router cleared in 17 passes; at 0.60 without
# the free sites (428 tracks) it still had 3,215 violations after six passes (run R32, trials a
# and b).
proc lock_start_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
set locked [lock_start_cells]
global_placement -skip_io -density $::env(HOLDOFF_DENSITY) -pad_left $::env(HOLDOFF_PAD) -pad_right $::env(HOLDOFF_PAD)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "holdoff_eco: [$inst getName] was not placed"
    }
}

# New registers join the tree at their first places.
foreach entry $cone_registers {
    lassign $entry name cell pins
    set inst [$block findInst $name]
    if {[lsearch -exact $new_registers $inst] < 0} {
        continue
    }
    dict for {pin net} $pins {
        if {$pin in {D Q Q_N}} {
            continue
        }
        [$inst findITerm $pin] connect [anchor_net $net [center $inst]]
    }
}

proc legalize {} {
    set locked [lock_start_cells]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    foreach inst [$::block getInsts] {
        if {![dict exists $::before [$inst getName]]} {
            dpl::set_padding_inst $inst $::env(HOLDOFF_PAD) $::env(HOLDOFF_PAD)
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize

# SCAN
# The new flops join the core chain link nearest to them, taken in order of distance from it. The
# link's scan enable serves them too.
set anchor ""
lassign [center [lindex $new_registers 0]] nx ny
set distance 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [lsearch -exact $new_registers $inst] >= 0 || [$scd getNet] eq "NULL"} {
        continue
    }
    if {![string match segment_ctrl/* [$inst getName]] || [string match *sync* [$inst getName]]} {
        continue
    }
    lassign [center $inst] x y
    set here [expr {abs($x - $nx) + abs($y - $ny)}]
    if {$anchor eq "" || $here < $distance} {
        set anchor $inst
        set distance $here
    }
}
set previous [[$anchor findITerm SCD] getNet]
set enable [[$anchor findITerm SCE] getNet]
set remaining $new_registers
set here [center $anchor]
set order {}
while {[llength $remaining] > 0} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $remaining {
        lassign [center $inst] x y
        set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best < 0 || $d < $best_distance} {
            set best $index
            set best_distance $d
        }
        incr index
    }
    set inst [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order $inst
    set here [center $inst]
}
set order [lreverse $order]
foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block holdoff_net[incr net_index]]
        lappend created_nets $previous
        [$inst findITerm Q] connect $previous
    }
}
[$anchor findITerm SCD] disconnect
[$anchor findITerm SCD] connect $previous
puts "holdoff_eco: [llength $order] new flops stitched ahead of [$anchor getName]"
dict for {name count} $added_sinks {
    set net [$block findNet $name]
    puts "holdoff_eco: $count new sinks on $name, now [llength [$net getITerms]] pins"
}

# REPAIR
# The repair keeps to the patch: every net that the patch did not touch is dont_touch while it runs,
# so only the patch's nets can be buffered, and no start endpoint is short of the margins below.
# Start cells stay free to be sized, since a dont_touch load stops buffering on its net (RSZ-3006),
# but a start cell whose new size is wider than its site takes its old size back below, since it
# may not move. Every net is estimated from placement for the repair: release 1.2's extracted
# parasitics do not reach the new pins, and until run R33 the patch's own nets had none, so the
# repair fell back on wire load models (EST-0027), saw 8 slew violations and trial R32b reached
# sign-off with 672 pins over slew at ss (worst 9.3 ns, an inv_1 driving 33 pins over 795 um) and
# setup at -24.2 ns. On the same edited database the estimate showed 51 slew and 6 capacitance
# violations, which 49 resized cells and 29 buffers mended (run record, R33). The new chain links
# are shift paths, so hold is repaired once more with the scan case analysis lifted.
proc patch_nets {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set found [[$iterm getNet] getName] 1
            }
        }
    }
    dict for {name value} $::lost_pins {
        dict set found $name 1
    }
    return $found
}
set free_nets [patch_nets]
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "holdoff_eco: repair held off [llength $held_nets] nets"
proc with_scan_free {args} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    {*}$args
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}
estimate_parasitics -placement
with_scan_free repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing -setup -setup_margin $::env(HOLDOFF_SETUP_MARGIN) -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLDOFF_HOLD_MARGIN) -match_cell_footprint -verbose
with_scan_free repair_timing -hold -hold_margin $::env(HOLDOFF_HOLD_MARGIN) -match_cell_footprint -verbose
foreach net $held_nets {
    $net setDoNotTouch 0
}
set restored 0
set start_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    set was [master [lindex [dict get $before $name] 0]]
    if {$was eq [$inst getMaster]} {
        continue
    }
    if {[[$inst getMaster] getWidth] > [$was getWidth]} {
        $inst swapMaster $was
        incr restored
    } else {
        incr start_resized
    }
}
puts "holdoff_eco: $start_resized start cells resized in place, $restored wider ones given their old size back"
legalize
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ROUTING
# Only nets whose pins were added, removed or moved lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] was_master was_location
        set changed [expr {$was_master ne [[$inst getMaster] getName] || $was_location ne [$inst getLocation]}]
    }
    if {!$changed} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $created_nets {
    dict set touched [$net getName] $net
}
dict for {name value} $lost_pins {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach entry $cone_registers {
    lassign $entry name cell pins
    foreach pin {D SCD} {
        set iterm [[$block findInst $name] findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
dict set touched [[[$anchor findITerm SCD] getNet] getName] [[$anchor findITerm SCD] getNet]
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "holdoff_eco: [dict size $touched] nets touched, $destroyed of them had wires"

# HAND-OVER
# The routing stage takes the edited database, the nets to route again, the start cells and the
# removed cells' boxes.
set listing [open $::env(HOLDOFF_TOUCHED) w]
dict for {name net} $touched {
    puts $listing $name
}
close $listing
set listing [open $::env(HOLDOFF_START_CELLS) w]
dict for {name value} $before {
    puts $listing [list $name {*}$value]
}
close $listing
set listing [open $::env(HOLDOFF_REMOVED) w]
foreach name $removed box $removed_boxes {
    puts $listing [list $name {*}$box]
}
close $listing

# FIGURES
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] was_master was_location
    if {$was_master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$was_location ne [$inst getLocation]} {
        incr moved
    }
}
puts "holdoff_eco: cells added $added, removed [llength $removed], resized $resized, moved $moved; nets to route again [dict size $touched]"
write_db $::env(HOLDOFF_EDIT_OUT)
