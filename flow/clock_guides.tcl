# CLOCK TRUNK GUIDES
# The global router is told to keep clock nets on met3 and met4 (set_routing_layers -clock in
# flow/global_route.tcl), yet the guides it writes for the core_clk root and trunk nets run on met1
# and met2 as well: on run R17's routed database, a fresh global route gave those 13 nets 2,079 um
# of met1 and 3,254 um of met2 guides (runs of more than one routing cell), and the ECO's detailed
# route then laid 916 um of core_clk_trunk_10_registers_0_clk on met1, which made 102 sinks
# 0.26 to 0.29 ns late at ss. hold_trunk_guides rewrites those nets' guides before the detailed
# route: each met1 run becomes a met3 run and each met2 run a met4 run over the same routing cells
# (met1 and met3 are both horizontal, met2 and met4 both vertical), and at every routing cell where
# the old guides changed layer, or where a pin is reached, one via stack joins every layer that the
# new guides use there, from the pin's layer up. The tracks that this takes on met3 and met4 are not
# counted by the global router; the nets are few and each takes one track.

# The net names of the core_clk root and trunk (flow/clock_trunk.tcl).
proc trunk_clock_net {name} {
    return [expr {$name eq "core_clk_tree" || [string match core_clk_trunk_* $name]}]
}

proc hold_trunk_guides {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set lift [dict create met1 met3 met2 met4]
    set order {li1 met1 met2 met3 met4}
    set lifted_total [dict create met1 0 met2 0]
    set nets 0
    foreach net [$block getNets] {
        if {![trunk_clock_net [$net getName]]} {
            continue
        }
        # Wires (layer and via layer the same) and via stacks (via layer one above) of the old guides.
        set wires {}
        set nodes [dict create]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set layer [[$guide getLayer] getName]
            set via [[$guide getViaLayer] getName]
            if {$layer eq $via} {
                if {[dict exists $lift $layer]} {
                    dict incr lifted_total $layer [expr {max([$box dx], [$box dy]) / 1000}]
                    set layer [dict get $lift $layer]
                }
                lappend wires [list $layer $rect [$guide isJumper]]
            } else {
                # A node: a routing cell where the route changes layer. A stack from li1 marks a pin.
                set key $rect
                if {![dict exists $nodes $key]} {
                    dict set nodes $key [dict create pin 0 low "" term 0]
                }
                if {$layer eq "li1"} {
                    dict set nodes $key pin 1
                    if {[$guide isConnectedToTerm]} {
                        dict set nodes $key term 1
                    }
                }
                set low [dict get $nodes $key low]
                if {$low eq "" || [lsearch $order $layer] < [lsearch $order $low]} {
                    dict set nodes $key low $layer
                }
            }
        }
        if {[llength $wires] == 0} {
            continue
        }
        incr nets
        # The layers at each node: its own lowest layer where a pin is reached, and every wire
        # whose run covers the node's routing cell.
        set stacks {}
        dict for {rect node} $nodes {
            lassign $rect x0 y0 x1 y1
            set layers {}
            if {[dict get $node pin]} {
                lappend layers [dict get $node low]
            }
            foreach wire $wires {
                lassign $wire layer wrect
                lassign $wrect wx0 wy0 wx1 wy1
                if {$wx0 <= $x0 && $wy0 <= $y0 && $wx1 >= $x1 && $wy1 >= $y1} {
                    lappend layers $layer
                }
            }
            if {[llength $layers] == 0} {
                continue
            }
            set indices [lmap layer $layers {lsearch $order $layer}]
            lappend stacks [list $rect [tcl::mathfunc::min {*}$indices] [tcl::mathfunc::max {*}$indices] \
                [dict get $node term]]
        }
        set old {}
        foreach guide [$net getGuides] {
            lappend old $guide
        }
        foreach guide $old {
            odb::dbGuide_destroy $guide
        }
        foreach wire $wires {
            lassign $wire layer rect jumper
            set tech_layer [$tech findLayer $layer]
            set guide [odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect {*}$rect] 0]
            if {$jumper} {
                $guide setIsJumper 1
            }
        }
        foreach stack $stacks {
            lassign $stack rect low high term
            for {set index $low} {$index < $high} {incr index} {
                set guide [odb::dbGuide_create $net [$tech findLayer [lindex $order $index]] \
                    [$tech findLayer [lindex $order [expr {$index + 1}]]] [odb::new_Rect {*}$rect] 0]
                if {$index == $low && $term} {
                    $guide setIsConnectedToTerm 1
                }
            }
        }
    }
    puts "clock_guides: guides of $nets core_clk root and trunk nets held to met3 and met4,\
        [dict get $lifted_total met1] um of met1 and [dict get $lifted_total met2] um of met2 runs lifted"
}
