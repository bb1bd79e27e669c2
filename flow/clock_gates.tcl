# CLOCK GATES SPLIT BY CLUSTER
# A gate's registers follow the datapath's bit slices, so one gate can span over 1,000 um. Its own
# subtree then needs three or four levels, and the tree builder delays every other branch to match.
# Each gate is therefore split into copies that share its clock, enable and test inputs, one for
# each compact cluster of its sinks, and every copy is placed at its cluster's centre. Each copy
# then drives its cluster directly, at the depth of an ungated leaf buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster_size [expr {[info exists ::env(GATE_CLUSTER_SIZE)] ? $::env(GATE_CLUSTER_SIZE) : 10}]
set cluster_span [expr {round(([info exists ::env(GATE_CLUSTER_SPAN)] ? $::env(GATE_CLUSTER_SPAN) : 100) * $dbu)}]

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Halve along the longer side until each part is small and compact enough. A macro's clock pin
# always stands alone.
proc split_sinks {points size span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set macros [llength [lsearch -all -inline -exact [lmap point $points {[[[lindex $point 2] getInst] getMaster] isBlock}] 1]]
    if {[llength $points] <= 1 || ([llength $points] <= $size && $width + $height <= $span && $macros == 0)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $size $span] \
        [split_sinks [lrange $sorted $half end] $size $span]]
}

# The lane trees meet their targets with whole gates, so only core_clk's gates are split.
set gates {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
        && [[[$inst findITerm CLK] getNet] getName] eq "core_clk_tree"} {
        lappend gates $inst
    }
}

set copies 0
set taken [dict create]
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [pin_point $iterm]
        }
    }
    if {[llength $points] == 0} {
        continue
    }
    set clusters [split_sinks $points $cluster_size $cluster_span]

    set index 0
    foreach cluster $clusters {
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]]] / [llength $cluster])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]]] / [llength $cluster])}]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach point $cluster {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        # The tree builder drops one of two sinks at the same point (five gate copies of run R11
        # lost their clock so), so a copy never takes the exact point of another.
        set master [$gate getMaster]
        set x [expr {$x - [$master getWidth] / 2}]
        set y [expr {$y - [$master getHeight] / 2}]
        while {[dict exists $taken "$x $y"]} {
            incr x [$master getWidth]
        }
        dict set taken "$x $y" 1
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
global_connect
puts "clock_gates: [llength $gates] gates, $copies copies added (clusters of at most $cluster_size sinks within [expr {$cluster_span / $dbu}] um)"
