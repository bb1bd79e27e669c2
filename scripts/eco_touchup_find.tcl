# TOUCH-UP FINDINGS
# Reads the repaired, routed database at one corner with that corner's extracted parasitics and
# writes the edits that the touch-up stage (scripts/eco_touchup.tcl) makes:
#   slow corner:    "resize INSTANCE MASTER" for each driver whose load is within
#                   TOUCHUP_CAP_MARGIN percent of its Liberty max_capacitance, to the smallest
#                   cell of the same footprint whose limit keeps that margin, and
#                   "remove CELL" for each core_clk padding cell taken out by the clock trim
#                   (below) towards TOUCHUP_CLOCK_LATEST;
#   typical corner: "split GATE" for each clock gate whose gated clock pins' slew is within
#                   TOUCHUP_SLEW_MARGIN percent of CLOCK_PIN_SLEW_MAX, the corner at which the
#                   specification's clock-pin slew limit applies.
# Clock pins over that margin behind a cell other than a clock gate are listed and left alone.
source [file join [file dirname [info script]] measure_session.tcl]
set block [ord::get_db_block]
set out [open $::env(TOUCHUP_FINDINGS) w]
puts $out "# touch-up findings at the $corner corner on [file tail $::env(MEASURE_DB)]; written by scripts/eco_touchup_find.tcl"

if {$corner eq "slow"} {
    # Each output pin's max_capacitance and each cell's footprint, from the corner's Liberty file.
    set lib_file $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    set channel [open $lib_file]
    set cell ""
    set pin ""
    set limit [dict create]
    set footprint [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        } elseif {$cell ne "" && [regexp {^\s*cell_footprint\s*:\s*"?([^";]+)"?\s*;} $line -> print]} {
            dict set footprint $cell $print
        } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> value]} {
            dict set limit $cell/$pin [expr {$value * 1e-12}]
        }
    }
    close $channel
    if {[dict size $limit] < 100} {
        error "eco_touchup_find: only [dict size $limit] max_capacitance entries read from $lib_file"
    }
    set margin [expr {$::env(TOUCHUP_CAP_MARGIN) / 100.0}]
    set scene [sta::cmd_scene]
    set checked 0
    set found 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![dict exists $footprint $master]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set pin_name [get_property $pin lib_pin_name]
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL" || ![dict exists $limit $master/$pin_name]} {
                continue
            }
            incr checked
            if {[catch {set load [$net capacitance $scene max]} err]} {
                error "eco_touchup_find: no load read on [get_full_name $pin] (net $net): $err"
            }
            set cap_limit [dict get $limit $master/$pin_name]
            if {$load <= (1.0 - $margin) * $cap_limit} {
                continue
            }
            # The smallest cell of the same family (name but for its drive strength), footprint and
            # output pin whose limit keeps the margin. The footprint alone joins delay cells to
            # buffers (clkdlybuf4s25_1 shares buf_1's).
            set best ""
            set best_limit 0
            dict for {other print} $footprint {
                if {$print ne [dict get $footprint $master] || ![dict exists $limit $other/$pin_name]
                        || [regsub {_[0-9]+$} $other ""] ne [regsub {_[0-9]+$} $master ""]} {
                    continue
                }
                set other_limit [dict get $limit $other/$pin_name]
                if {$load <= (1.0 - $margin) * $other_limit && ($best eq "" || $other_limit < $best_limit)} {
                    set best $other
                    set best_limit $other_limit
                }
            }
            puts [format "eco_touchup_find: %s (%s) drives %.2f fF against %.2f fF, to %s (%s fF)" [get_full_name $pin] \
                $master [expr {$load * 1e15}] [expr {$cap_limit * 1e15}] [expr {$best eq "" ? "none" : $best}] \
                [expr {$best eq "" ? "-" : [format %.2f [expr {$best_limit * 1e15}]]}]]
            if {$best eq ""} {
                error "eco_touchup_find: no larger cell of footprint [dict get $footprint $master] for [get_full_name $cell]"
            }
            puts $out [list resize [[sta::sta_to_db_inst $cell] getName] $best]
            incr found
        }
    }
    puts "eco_touchup_find: $checked output pins checked at the slow corner, $found within [expr {100.0 * $margin}]% of max_capacitance"

    # CLOCK TRIM
    # flow/clock_balance.tcl pads the core_clk tree towards its latest sink from placement
    # estimates: delay buffers between a tap's feed and its tap net ("FEED_delayP_I") and delay
    # cells ahead of a leaf driver ("DRIVER_skewI"). Where the routed tree came out slower than
    # estimated, a padded sink can end up the latest of all (run R47: 4.174 ns at ss behind a
    # clkdlybuf4s15_1 on a search_fetch gate, 0.4 ns above the other taps). Sinks later than
    # TOUCHUP_CLOCK_LATEST (ns, at this corner) lose padding. For each tap, every count of its
    # delay buffers to remove (those nearest the feed) is tried, each leaf that is still late
    # then loses its first delay cell or, if that is not enough, all of them, and the count that
    # leaves the fewest leaves late, then takes the fewest cells, is kept. No padding is taken
    # where a sink would come in earlier than TOUCHUP_CLOCK_LATEST less the specification's core
    # skew limit and TOUCHUP_CLOCK_SKEW_MARGIN, so that no trim widens the skew.
    # What a removal saves follows from how the touch-up joins the nets. A leaf's first delay cell
    # hangs on the local tree net, which takes its output's loads: saved is the arrival at the pin
    # that it drove less that at its input (the whole run: at the leaf driver's input). A tap's
    # delay buffer is on a net of its own, whose driver takes its output net (below).
    set latest_limit $::env(TOUCHUP_CLOCK_LATEST)
    set floor [expr {$latest_limit - $::env(CORE_SKEW_MAX) + $::env(TOUCHUP_CLOCK_SKEW_MARGIN)}]
    set named [dict create]
    foreach pin [concat [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] \
            [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "lib_pin_name =~ clk*"]] {
        dict set named [get_full_name $pin] $pin
    }
    # The tree is walked in the timing graph: the driver of a pin's net, a cell's clock input.
    proc net_driver {pin} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        return [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    proc clock_input {cell} {
        foreach name {A CLK} {
            set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
            if {$pin ne ""} {
                return $pin
            }
        }
        return ""
    }
    proc arrival {pin} {
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            error "eco_touchup_find: no core_clk arrival at [get_full_name $pin]"
        }
        return $time
    }
    proc db_name {cell} {
        return [[sta::sta_to_db_inst $cell] getName]
    }
    set leaves [dict create]
    set taps [dict create]
    set sinks 0
    foreach pin [dict values $named] {
        set time [arrival $pin]
        incr sinks
        set driver [net_driver $pin]
        if {[llength $driver] != 1} {
            error "eco_touchup_find: no single driver of the clock pin [get_full_name $pin]"
        }
        set leaf_cell [get_cells -of_objects $driver]
        set leaf [db_name $leaf_cell]
        if {[dict exists $leaves $leaf]} {
            dict set leaves $leaf latest [expr {max([dict get $leaves $leaf latest], $time)}]
            dict set leaves $leaf earliest [expr {min([dict get $leaves $leaf earliest], $time)}]
            continue
        }
        # Up the tree from the leaf driver: the clock input pins on the way, its own delay cells,
        # then the tap's delay buffers and the feed above them.
        set chain [list [clock_input $leaf_cell]]
        set skew {}
        set delays {}
        set feed ""
        set cell $leaf_cell
        for {set depth 0} {$depth < 30 && $feed eq ""} {incr depth} {
            set up [net_driver [lindex $chain end]]
            if {[llength $up] != 1} {
                break
            }
            set cell [get_cells -of_objects $up]
            set input [clock_input $cell]
            if {$input eq ""} {
                break
            }
            set name [db_name $cell]
            set prefix "${leaf}_skew"
            if {[string first $prefix $name] == 0 && [string is digit -strict [string range $name [string length $prefix] end]]} {
                lappend skew [list $name [llength $chain]]
            } elseif {[regexp {^(core_clk_feed_.*)_delay\d+_\d+$} $name]} {
                lappend delays [list $name [llength $chain]]
            } elseif {[string match core_clk_feed_* $name]} {
                set feed $name
            }
            lappend chain $input
        }
        # Arrivals at the clock inputs up the chain, from the leaf driver's (index 0).
        set times [lmap input $chain {arrival $input}]
        # Leaf: the first delay cell alone (its input net has the local tree's other loads), or
        # the whole run of them.
        set options {}
        if {[llength $skew] > 0} {
            lassign [lindex $skew end] name index
            lappend options [list [list $name] [expr {[lindex $times [expr {$index - 1}]] - [lindex $times $index]}]]
            if {[llength $skew] > 1} {
                lappend options [list [lmap cell $skew {lindex $cell 0}] [expr {[lindex $times 0] - [lindex $times $index]}]]
            }
        }
        dict set leaves $leaf [dict create latest $time earliest $time options $options feed $feed]
        if {$feed eq ""} {
            continue
        }
        if {![dict exists $taps $feed]} {
            # Tap: its delay buffers from the feed down, and the stage delays between their inputs.
            set stages {}
            for {set k 1} {$k < [llength $delays]} {incr k} {
                lappend stages [expr {[lindex $times [lindex $delays [expr {$k - 1}] 1]] - [lindex $times [lindex $delays $k 1]]}]
            }
            dict set taps $feed [dict create delays [lreverse [lmap cell $delays {lindex $cell 0}]] stages $stages members {}]
        }
        dict set taps $feed members [concat [dict get $taps $feed members] [list $leaf]]
    }

    # Each leaf's trim once its tap has saved TAP: {cells saved}, or {} where it stays late.
    proc leaf_trim {info tap latest_limit floor} {
        set excess [expr {[dict get $info latest] - $tap - $latest_limit}]
        if {$excess <= 0} {
            return [list {} 0.0]
        }
        foreach option [dict get $info options] {
            lassign $option cells saved
            if {$saved >= $excess && [dict get $info earliest] - $tap - $saved >= $floor} {
                return $option
            }
        }
        return {}
    }
    # The feed drives what the last removed buffer drove, with its own input slew, so M delay
    # buffers save M buffer stages: the mean stage of the tap's chain, or of all chains for a tap
    # with one buffer (the feed's own stage is not one: its input comes from the trunk).
    set all_stages [concat {*}[lmap {feed info} $taps {dict get $info stages}]]
    if {[llength $all_stages] == 0} {
        error "eco_touchup_find: no chain of two delay buffers to measure a stage on"
    }
    set mean_stage [expr {[::tcl::mathop::+ {*}$all_stages] / [llength $all_stages]}]
    puts [format "eco_touchup_find: a delay buffer stage takes %.3f ns on the mean of %d stages" $mean_stage [llength $all_stages]]
    set removed {}
    set saving [dict create]
    dict for {feed info} $taps {
        set stages [dict get $info stages]
        set stage [expr {[llength $stages] > 0 ? [::tcl::mathop::+ {*}$stages] / [llength $stages] : $mean_stage}]
        set counts [list [list {} 0.0]]
        for {set m 1} {$m <= [llength [dict get $info delays]]} {incr m} {
            lappend counts [list [lrange [dict get $info delays] 0 [expr {$m - 1}]] [expr {$m * $stage}]]
        }
        set best ""
        foreach count $counts {
            lassign $count cells tap
            set early 1e9
            foreach leaf [dict get $info members] {
                set early [expr {min($early, [dict get $leaves $leaf earliest] - $tap)}]
            }
            if {$early < $floor} {
                continue
            }
            set late 0
            set taken [llength $cells]
            set trims [dict create]
            foreach leaf [dict get $info members] {
                set trim [leaf_trim [dict get $leaves $leaf] $tap $latest_limit $floor]
                if {$trim eq ""} {
                    incr late
                    dict set trims $leaf [list {} $tap]
                } else {
                    incr taken [llength [lindex $trim 0]]
                    dict set trims $leaf [list [lindex $trim 0] [expr {$tap + [lindex $trim 1]}]]
                }
            }
            if {$best eq "" || $late < [lindex $best 0] || ($late == [lindex $best 0] && $taken < [lindex $best 1])} {
                set best [list $late $taken $cells $tap $trims]
            }
        }
        lassign $best late taken cells tap trims
        foreach cell $cells {
            lappend removed $cell
        }
        if {[llength $cells] > 0} {
            puts [format "eco_touchup_find: tap %s, %d delay buffers removed (%.3f ns): %s" $feed [llength $cells] $tap $cells]
        }
        dict for {leaf trim} $trims {
            lassign $trim cells saved
            dict set saving $leaf $saved
            foreach cell $cells {
                lappend removed $cell
            }
            if {[llength $cells] > 0} {
                puts [format "eco_touchup_find: leaf %s at %.3f ns, %.3f ns out with its tap: %s" $leaf \
                    [dict get $leaves $leaf latest] $saved $cells]
            }
        }
    }
    # The arrivals that the trim leads to, by the measured arrivals (the nets that it joins are
    # routed again, so sign-off's extraction gives the figures).
    set high -1e9
    set low 1e9
    set over 0
    dict for {leaf info} $leaves {
        set saved [expr {[dict exists $saving $leaf] ? [dict get $saving $leaf] : 0.0}]
        set late [expr {[dict get $info latest] - $saved}]
        set high [expr {max($high, $late)}]
        set low [expr {min($low, [dict get $info earliest] - $saved)}]
        if {$late > $latest_limit} {
            incr over
            puts [format "eco_touchup_find: leaf %s (tap %s) stays at %.3f ns" $leaf [dict get $info feed] $late]
        }
    }
    foreach name $removed {
        puts $out [list remove $name]
    }
    puts [format "eco_touchup_find: %d core_clk sinks behind %d leaf drivers and %d taps, %d padding cells to remove; by the measured arrivals, latest %.3f ns and skew %.3f ns, %d leaf drivers over %.3f ns" \
        $sinks [dict size $leaves] [dict size $taps] [llength $removed] $high [expr {$high - $low}] $over $latest_limit]
} elseif {$corner eq "typical"} {
    set threshold [expr {$::env(CLOCK_PIN_SLEW_MAX) / 1000.0 * (1.0 - $::env(TOUCHUP_SLEW_MARGIN) / 100.0)}]
    set pins [all_registers -clock_pins -edge_triggered]
    set gates [dict create]
    set others 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew <= $threshold} {
            continue
        }
        set driver ""
        foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set driver [get_cells -of_objects $other]
        }
        set driver_master [expr {$driver eq "" ? "no driver" : [get_property $driver ref_name]}]
        if {[string match sky130_fd_sc_hd__*dlclkp_* $driver_master]} {
            set name [[sta::sta_to_db_inst $driver] getName]
            if {![dict exists $gates $name] || [dict get $gates $name] < $slew} {
                dict set gates $name $slew
            }
        } else {
            puts [format "eco_touchup_find: %s at %.1f ps behind %s is left alone (not a clock gate)" [get_full_name $pin] \
                [expr {1000.0 * $slew}] $driver_master]
            incr others
        }
    }
    dict for {name slew} $gates {
        puts [format "eco_touchup_find: clock gate %s, worst clock pin slew %.1f ps" $name [expr {1000.0 * $slew}]]
        puts $out [list split $name]
    }
    puts [format "eco_touchup_find: %d clock pins checked at the typical corner, %d gates over %.1f ps to split, %d pins over it behind other cells" \
        [llength $pins] [dict size $gates] [expr {1000.0 * $threshold}] $others]
} else {
    error "eco_touchup_find: no findings are made at the $corner corner"
}
close $out
exit 0
