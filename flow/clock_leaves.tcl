# REGISTERS ON INNER OR WIDE TREE NETS
# In the core_clk local trees, the tree builder hangs some registers directly on a buffer that
# also drives the next level, and some leaf nets spread their registers over several hundred
# microns. Those registers see long wires (up to 0.28 ns of slew at the typical corner). Each such
# group is cut into compact parts of at most 250 um, and every part gets a leaf buffer of its own
# at its centre. A leaf buffer whose registers form one compact group but lie more than 250 um
# from it moves to their centre instead. The lane trees meet their targets as built and are left
# alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_span [expr {250 * $dbu}]

proc register_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Halve a group along its longer side until it spans no more than the span given.
proc compact_groups {points span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= 1 || $width + $height <= $span} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [compact_groups [lrange $sorted 0 $half-1] $span] [compact_groups [lrange $sorted $half end] $span]]
}

set added 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_*core_clk_feed_* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match sky130_fd_sc_hd__clkbuf_* [$master getName]] || [string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} {
            incr branches
        } elseif {![$master isBlock]} {
            lappend registers [register_point $iterm]
        }
    }
    if {[llength $registers] == 0} {
        continue
    }
    set groups [compact_groups $registers $leaf_span]
    if {$branches == 0 && [llength $groups] == 1} {
        # A compact group can still hang far from its buffer (R12: 14 registers 230 to 455 um west
        # of theirs, 159 ps at tt). The buffer then moves to the group's centre, which keeps the
        # number of stages and lengthens only the wire to the buffer's own input pin.
        set box [$inst getBBox]
        set bx [expr {([$box xMin] + [$box xMax]) / 2}]
        set by [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach [tcl::mathfunc::max {*}[lmap point $registers {expr {abs([lindex $point 0] - $bx) + abs([lindex $point 1] - $by)}}]]
        if {$reach > $leaf_span} {
            set x [expr {[::tcl::mathop::+ {*}[lmap point $registers {lindex $point 0}]] / [llength $registers]}]
            set y [expr {[::tcl::mathop::+ {*}[lmap point $registers {lindex $point 1}]] / [llength $registers]}]
            $inst setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr moved
        }
        continue
    }
    set index 0
    foreach group $groups {
        set x [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
        set y [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
        set name "[$inst getName]_leaf[incr index]"
        set leaf [odb::dbInst_create $block $leaf_master $name]
        set leaf_net [odb::dbNet_create $block ${name}_clk]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $leaf setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
        $leaf setPlacementStatus PLACED
        incr added
    }
}
global_connect
puts "clock_leaves: $added leaf buffers added for registers on inner or wide tree nets, $moved buffers moved to their registers"
