# TOUCH-UP FINDINGS
# Reads the repaired, routed database at one corner with that corner's extracted parasitics and
# writes the edits that the touch-up stage (scripts/eco_touchup.tcl) makes:
#   slow corner:    "resize INSTANCE MASTER" for each driver whose load is within
#                   TOUCHUP_CAP_MARGIN percent of its Liberty max_capacitance, to the smallest
#                   cell of the same footprint whose limit keeps that margin;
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
