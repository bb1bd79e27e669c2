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
source $::env(PROJECT_DIR)/eco/holdoff_common.tcl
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
set terminals_before [holdoff_net_terminals $block]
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
        if {$kind eq "dbnet"} {
            # A net that the database already carries (eco/holdoff_match.py): the cone ends on it.
            set net [$::block findNet $source]
            if {$net eq "NULL"} {
                error "holdoff_eco: database net $source, the cut of $name, is not in the database"
            }
            dict set ::eco_net $name $net
            return $net
        }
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
# A changed register takes its new D alone. A new register's reset is the tree's net at the nearest
# database register that the same net reaches in the patched netlist; its clock is below.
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
# Each new cell starts at the mean of the cells that it connects, the start cells at their places,
# solved by repeated averaging (50 rounds), with clock nets and nets of more than 40 pins left out,
# so that a decode shared by many gates does not pull them all to one point; the legalizer then
# puts each cell on the nearest free sites, HOLDOFF_PAD free sites kept on either side. With one
# free site the patch sat in some 60 um square beside the record table, where the kept wires leave
# the global route no spare tracks, and the detailed router still had 889 violations (met1 and met2
# shorts) after nine passes (trial R35); two free sites spread it further. With the cones cut
# where they meet the database's logic (eco/holdoff_match.py) the patch is about 400 cells, most of
# them the holdoff's own counter and register logic, which connects mostly to itself. On trial
# R35's edited database the global placer (density 0.50 or 0.90) spread that logic over some 300 um
# square, and setup at ss read -26.7 and -14.4 ns before repair, with chained gates up to 380 um
# apart; the averaging and the legalizer took the patch's own nets from 58,241 to 33,772 um of
# half-perimeter wire and all its nets of under 40 pins from 94,838 to 83,236 um (run record, R35).
# In runs R30 and R31 the same averaging piled 1,574 uncut gates on a few points, which the
# legalizer spread far, and the global placer did better there (run R32).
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
proc mean_places {new_insts rounds} {
    set location [dict create]
    set others [dict create]
    foreach inst $new_insts {
        dict set location [$inst getName] ""
    }
    foreach inst $new_insts {
        set list {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}
                    || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $location [$other_inst getName]]} {
                    lappend list [list new [$other_inst getName]]
                } else {
                    lappend list [list fixed {*}[center $other_inst]]
                }
            }
        }
        dict set others [$inst getName] $list
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set next [dict create]
        dict for {name list} $others {
            set xs 0.0
            set ys 0.0
            set count 0
            foreach entry $list {
                if {[lindex $entry 0] eq "new"} {
                    set place [dict get $location [lindex $entry 1]]
                    if {$place eq ""} {
                        continue
                    }
                    lassign $place x y
                } else {
                    lassign $entry kind x y
                }
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                incr count
            }
            if {$count > 0} {
                dict set next $name [list [expr {$xs / $count}] [expr {$ys / $count}]]
            } else {
                dict set next $name [dict get $location $name]
            }
        }
        set location $next
    }
    return $location
}
set location [mean_places $new_insts 50]
foreach inst $new_insts {
    set place [dict get $location [$inst getName]]
    if {$place eq ""} {
        error "holdoff_eco: [$inst getName] connects to no placed cell"
    }
    lassign $place x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
# From those starts the global placer spreads the new cells, with every start cell locked, until no
# bin is fuller than the flow's density of 0.50, keeping HOLDOFF_PAD free sites beside each. In trial
# R35b the patch stayed packed where its starts fell, beside the record table, and the router
# cleared it only by detours: nets of 60 to 107 um of half-perimeter took 140 to 270 fF, and setup
# missed by 31 ns at ss. On the same edited database the spread took the patch's own nets from
# 43,588 to 34,282 um of half-perimeter wire (trial R35c).
set locked [lock_start_cells]
global_placement -skip_io -skip_initial_place -density 0.50 -pad_left $::env(HOLDOFF_PAD) -pad_right $::env(HOLDOFF_PAD)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "holdoff_eco: [$inst getName] was not placed"
    }
}

# New registers take their reset from the tree's net at the nearest database register, at their
# first places. Their clock comes from clock buffers of their own (review row H8): copies of the
# leaf buffer that drives the database register nearest to the new flops' centre, on that buffer's
# input net, one for each group of new flops and placed at the group's centre. In run R33 the new
# flops joined eight leaf nets, four to a leaf, and 103 clock pins missed the clock slew limit at tt.
set clock_nets [dict create]
set sum_x 0.0
set sum_y 0.0
foreach inst $new_registers {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set new_x [expr {$sum_x / [llength $new_registers]}]
set new_y [expr {$sum_y / [llength $new_registers]}]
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
        if {$pin eq "CLK"} {
            dict lappend clock_nets $net [$inst findITerm CLK]
            continue
        }
        [$inst findITerm $pin] connect [anchor_net $net [center $inst]]
    }
}
if {[dict size $clock_nets] != 1} {
    error "holdoff_eco: the new flops have [dict size $clock_nets] clock nets, where the clock buffer serves one"
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
# The leaf buffer copied is the nearest one that hangs on the tree's branch itself: a leaf behind a
# useful-skew buffer of release 1.2 (named *_skew*) would give the new flops that leaf's extra delay.
# The new flops are split into groups of at most HOLDOFF_CLOCK_GROUP by halving the set at its median
# along its longer side, and each group gets its own copy at its centre, so that each clock net stays
# as short as release 1.2's leaves. One copy for all 32 flops read 0.27 ns of clock slew at ss on
# placement estimates in trial R35, where the clock pins' limit is 150 ps at tt.
proc split_groups {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set keyed {}
    foreach iterm $pins {
        lappend keyed [list [lindex [center [$iterm getInst]] $axis] [[$iterm getInst] getName] $iterm]
    }
    set sorted {}
    foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_groups [lrange $sorted $half end] $size]]
}
dict for {net_name clock_pins} $clock_nets {
    set leaf_driver ""
    set distance 0
    foreach sink [dict get $cone_anchors $net_name] {
        lassign $sink name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [[$inst findITerm $pin] getNet]]
        if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__clkbuf_[0-9]+$} [[$driver getMaster] getName]]} {
            continue
        }
        set parent [net_driver [[$driver findITerm A] getNet]]
        if {$parent eq "" || [string match *_skew* [$parent getName]] || [string match *_skew* [$driver getName]]} {
            continue
        }
        lassign [center $inst] sx sy
        set here [expr {abs($sx - $new_x) + abs($sy - $new_y)}]
        if {$leaf_driver eq "" || $here < $distance} {
            set leaf_driver $driver
            set distance $here
        }
    }
    if {$leaf_driver eq ""} {
        error "holdoff_eco: no leaf clock buffer on the tree's branch serves $net_name"
    }
    set group_index 0
    foreach group [split_groups $clock_pins $::env(HOLDOFF_CLOCK_GROUP)] {
        set clock_buffer_name $::env(HOLDOFF_CLOCK_BUFFER)_$group_index
        set clock_buffer [odb::dbInst_create $block [$leaf_driver getMaster] $clock_buffer_name]
        lappend new_insts $clock_buffer
        [$clock_buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
        set clock_net [odb::dbNet_create $block ${clock_buffer_name}_net]
        $clock_net setSigType CLOCK
        lappend created_nets $clock_net
        [$clock_buffer findITerm X] connect $clock_net
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            $iterm connect $clock_net
            lassign [center [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set master [$leaf_driver getMaster]
        $clock_buffer setLocation [expr {int($sum_x / [llength $group]) - [$master getWidth] / 2}] \
            [expr {int($sum_y / [llength $group]) - [$master getHeight] / 2}]
        $clock_buffer setPlacementStatus PLACED
        puts "holdoff_eco: clock buffer $clock_buffer_name, a [$master getName] copied from\
            [$leaf_driver getName] on [[[$leaf_driver findITerm A] getNet] getName], drives [llength $group] new flops"
        incr group_index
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

# REPAIR
# The repair keeps to the patch: every net that the patch did not touch is dont_touch while it runs,
# so only the patch's nets can be buffered, and no start endpoint is short of the margins below.
# Start cells stay free to be sized, since a dont_touch load stops buffering on its net (RSZ-3006),
# but a start cell whose new size is wider than its site takes its old size back below, since it
# may not move; the clock network is held whole (holdoff_hold_clock_network).
# The patch's nets lose their wires here and are estimated from a global route that counts the
# kept wires as blockages, as the routing stage's does, while the kept nets keep release 1.2's
# extracted parasitics. Placement estimates did not see the detours that the crowded patch area
# forces: on trial R37's edited database the estimate read setup at +0.673 ns, sign-off at
# -4.838 ns, where holdoff_gate502 drove a 132 um net that the global route took over 1,300 um
# (placement estimate 23 fF, global route 188 fF, sign-off 270 fF). On that database the global
# route's estimate read -0.891 ns on the same path, and its repair, with the changed nets routed
# again incrementally, ended at +1.432 ns with no slew or capacitance miss (run record, R39).
# Until run R33 the patch's own nets had no parasitics at all and the repair fell back on wire load
# models (EST-0027): trial R32b reached sign-off with 672 pins over slew at ss. The new chain links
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
foreach net [holdoff_changed_nets $block $terminals_before] {
    dict set free_nets [$net getName] 1
}
set unwired 0
dict for {name value} $free_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "holdoff_eco: [dict size $free_nets] nets of the patch, $unwired of them lose their wires for the repair's global route"
holdoff_routing_resources
holdoff_scale_layer_caps $::env(HOLDOFF_CAP_SCALE)
global_route -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "holdoff_eco: repair held off [llength $held_nets] nets"
set held_clock [holdoff_hold_clock_network $block]
puts "holdoff_eco: repair held off [llength $held_clock] nets and cells of the clock network"
proc with_scan_free {args} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    {*}$args
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}
global_route -start_incremental
with_scan_free repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
# Pin swaps and gate clones are left out: a swap on a start cell disconnects a held net, which
# stopped trial R35's first edit with ODB-0372.
repair_timing -setup -setup_margin $::env(HOLDOFF_SETUP_MARGIN) -match_cell_footprint -skip_pin_swap -skip_gate_cloning -verbose
# A start cell may not move, so one that the repair widened keeps its new size only where the wider
# cell fits on its free sites beside it; the others take their old size back and are held at it
# (dont_touch), and slew, capacitance and setup are repaired again, setup by buffering and load
# splitting alone, so that the new loads are buffered instead.
# In trial R35 the repair widened 36 start cells, mostly drivers of the database's nets on which the
# copied logic now ends, and restoring 34 of them without a second repair left setup at -0.849 ns.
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
        set was [master [lindex [dict get $before $name] 0]]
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
    puts "holdoff_eco: repair round $round, [llength $wider] widened start cells that do not fit in place given their old size back"
    if {[llength $wider] == 0 || $round == 3} {
        break
    }
    with_scan_free repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
    repair_timing -setup -setup_margin $::env(HOLDOFF_SETUP_MARGIN) -match_cell_footprint -sequence "buffer,split" -verbose
}
# Hold is repaired on the legalized cells' global route. It cannot mend a kept path: trial R39's
# edit ended at -0.093 ns of hold on the estimate, on reg_block's port registers, whose nets are
# held; the extraction after its route read +0.040 ns there.
legalize
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLDOFF_HOLD_MARGIN) -match_cell_footprint -verbose
with_scan_free repair_timing -hold -hold_margin $::env(HOLDOFF_HOLD_MARGIN) -match_cell_footprint -verbose
holdoff_release $held_nets
holdoff_release $held_cells
holdoff_release $held_clock
set start_resized 0
set start_widened 0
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
        if {![holdoff_fits_in_place $inst [holdoff_start_rows $block $before] $segments]} {
            error "holdoff_eco: [$inst getName] was widened by the hold repair and does not fit in place"
        }
        incr start_widened
    }
    incr start_resized
}
puts "holdoff_eco: $start_resized start cells resized in place ($start_widened of them wider, on free sites), $restored widened ones given their old size back"
legalize
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3

# ROUTING
# Only nets whose pins were added, removed, exchanged or moved lose their wires.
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
foreach net [holdoff_changed_nets $block $terminals_before] {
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
