# CORE CLOCK TRUNK
# The core is cut into a grid of tiles. In each tile the core_clk registers join one tap net and the
# clock gates another, so that the gated subtrees start at the same point as the registers' tree
# and the two can be balanced after the tree is built. From the root at the pin, a bank of
# clkbuf_16 at the core's centre drives one wire to each quadrant, and a bank at the quadrant's
# centre drives one wire into each tap net. Every buffer in
# a bank drives one branch only, so each level costs one stage, and the branches of a level are
# equally long. The tree builder then builds only the local trees (-clk_nets).
set block [ord::get_db_block]
set core [$block getCoreArea]
set tiles_x 4
set tiles_y 4
set tile_width [expr {[$core dx] / double($tiles_x)}]
set tile_height [expr {[$core dy] / double($tiles_y)}]

set tree_net [$block findNet core_clk_tree]
if {$tree_net eq "NULL"} {
    error "clock_trunk: no core_clk_tree net, the root buffer must come first"
}

proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $net
}

# SINKS BY TILE AND KIND
set sinks [dict create]
foreach iterm [$tree_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set column [expr {min($tiles_x - 1, max(0, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile_width)))}]
    set row [expr {min($tiles_y - 1, max(0, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile_height)))}]
    set kind [expr {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] ? "gates" : "registers"}]
    dict lappend sinks "$column $row $kind" [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# A tile's group is halved along its longer side until no part holds more than a local tree of
# two or three levels drives well. Gate copies load the tree more than registers do, and each
# stands for up to ten registers, so their groups are kept smaller.
set tap_size [dict create registers 400 gates 150]
proc split_group {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 $half-1] $size] [split_group [lrange $sorted $half end] $size]]
}

# BANKS AND TAP NETS
# Each quadrant has trunk buffers of its own for its register taps and for its gate taps, each
# driving at most five feed buffers. A relay at the corner of the route cost 0.5 ns more than the
# single long wire.
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set half_x [expr {$tiles_x / 2}]
set half_y [expr {$tiles_y / 2}]
set ::core_clk_tap_nets {}
foreach quadrant_x {0 1} {
    foreach quadrant_y {0 1} {
        set quadrant_center_x [expr {[$core xMin] + ($quadrant_x + 0.5) * $half_x * $tile_width}]
        set quadrant_center_y [expr {[$core yMin] + ($quadrant_y + 0.5) * $half_y * $tile_height}]
        foreach kind {registers gates} {
            set taps {}
            dict for {key members} $sinks {
                lassign $key column row group_kind
                if {$group_kind eq $kind && $column / $half_x == $quadrant_x && $row / $half_y == $quadrant_y} {
                    lappend taps $key
                }
            }
            if {[llength $taps] == 0} {
                continue
            }
            set feeds {}
            foreach key [lsort $taps] {
                lassign $key column row
                set part 0
                foreach group [split_group [dict get $sinks $key] [dict get $tap_size $kind]] {
                    lappend feeds [list core_clk_feed_${column}${row}_${kind}_$part $group]
                    incr part
                }
            }

            # At most five feeds share one trunk buffer.
            set trunk_count [expr {([llength $feeds] + 4) / 5}]
            for {set trunk 0} {$trunk < $trunk_count} {incr trunk} {
                set trunk_net [trunk_buffer core_clk_trunk_${quadrant_x}${quadrant_y}_${kind}_$trunk \
                    $center_x $center_y $tree_net]
                foreach feed [lrange $feeds [expr {$trunk * 5}] [expr {$trunk * 5 + 4}]] {
                    lassign $feed name group
                    set tap_net [trunk_buffer $name $quadrant_center_x $quadrant_center_y $trunk_net]
                    foreach point $group {
                        set iterm [lindex $point 2]
                        $iterm disconnect
                        $iterm connect $tap_net
                    }
                    lappend ::core_clk_tap_nets [$tap_net getName]
                }
            }
        }
    }
}
global_connect
puts "clock_trunk: [llength $::core_clk_tap_nets] tap nets on a $tiles_x x $tiles_y grid"

# LOCAL TREES
# With -clk_nets the tree builder leaves the trunk alone, but it builds a tree only for the nets
# listed, so the lane clocks and the lanes' gated nets are listed too. The split core_clk gates
# drive their small clusters directly and need no tree of their own.
set clock_nets $::core_clk_tap_nets
foreach port {lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    lappend clock_nets [[[$block findBTerm $port] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
        && [lsearch -exact $::core_clk_tap_nets [[[$inst findITerm CLK] getNet] getName]] < 0} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The tree builder splits this argument at spaces and looks each name up as it stands.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
