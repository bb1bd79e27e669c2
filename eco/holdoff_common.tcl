# Procedures that the edit stage (eco/holdoff_eco.tcl) and the repair stage (eco/holdoff_repair.tcl)
# of the trigger holdoff ECO share.

# Each signal net's terminals, instance pins and ports, as a sorted list by net name.
proc holdoff_terminals {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc holdoff_net_terminals {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set found [$net getName] [holdoff_terminals $net]
        }
    }
    return $found
}

# The signal nets whose terminals differ from a record of holdoff_net_terminals, new nets among
# them. A net whose pins the repair exchanged keeps its wires to the old pin otherwise: trial R38's
# repair after the route exchanged the B and C inputs of holdoff_gate483, kept both nets' wires, and
# sign-off found both open.
proc holdoff_changed_nets {block before} {
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [holdoff_terminals $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# The clock network's nets: those that the tree builder marked, those that a clock pin (USE CLOCK)
# loads, and those that a clock buffer, inverter or gate drives.
proc holdoff_clock_nets {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        foreach iterm [$net getITerms] {
            if {$clock} {
                break
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set clock 1
            } elseif {[$iterm isOutputSignal]
                    && [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlclkp|sdlclkp)_} [[[$iterm getInst] getMaster] getName]]} {
                set clock 1
            }
        }
        if {$clock} {
            lappend found $net
        }
    }
    return $found
}

# The repair leaves the clock network alone: its nets and the clock buffers and inverters that
# drive them are dont_touch, and flops and clock gates may not be sized (set_dont_use on their
# masters for the repair), so that no clock net loses its wires. Flops and gates are not dont_touch
# themselves, since a dont_touch load stops buffering on its net (RSZ-3006). In trial R38 the
# repair after the route resized a new flop; its clock net was routed again over 965 um where it
# had taken 368, and eight clock pins missed the slew limit at tt (247 ps against 150).
# The procedure returns what it held, for holdoff_release.
proc holdoff_hold_clock_network {block} {
    set held {}
    foreach net [holdoff_clock_nets $block] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]
                    && [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
    }
    set masters [get_lib_cells {*/sky130_fd_sc_hd__*df* */sky130_fd_sc_hd__dlclkp_* */sky130_fd_sc_hd__sdlclkp_*}]
    if {[llength $masters] == 0} {
        error "holdoff_hold_clock_network: no flop or clock gate masters found"
    }
    set_dont_use $masters
    lappend held [list dont_use $masters]
    return $held
}

proc holdoff_release {objects} {
    foreach object $objects {
        if {[lindex $object 0] eq "dont_use"} {
            unset_dont_use [lindex $object 1]
        } else {
            $object setDoNotTouch 0
        }
    }
}

# Row segments by their lower edge: rows end at macros, not only at the core's edge.
proc holdoff_row_segments {block} {
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $segments
}

# The start cells' boxes by row, and the macros' boxes, for holdoff_fits_in_place. start is a
# dict whose keys are the start cells' names.
proc holdoff_start_rows {block start} {
    set rows [dict create]
    set macros {}
    foreach inst [$block getInsts] {
        if {![dict exists $start [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    return [list $rows $macros]
}

# A resized cell fits in place when it lies inside one row segment and overlaps no other start cell
# and no macro. Trial R38's first repair attempt kept a widened cell that overhung its row's end,
# and the legalizer's check failed.
proc holdoff_fits_in_place {inst start_rows segments} {
    lassign $start_rows rows macros
    set box [$inst getBBox]
    set in_row 0
    if {[dict exists $segments [$box yMin]]} {
        foreach segment [dict get $segments [$box yMin]] {
            lassign $segment x0 x1
            if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
                set in_row 1
            }
        }
    }
    if {!$in_row} {
        return 0
    }
    if {[dict exists $rows [$box yMin]]} {
        foreach entry [dict get $rows [$box yMin]] {
            lassign $entry x0 x1 name
            if {$name ne [$inst getName] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
                return 0
            }
        }
    }
    foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            return 0
        }
    }
    return 1
}

# The global router's resources for the ECO's nets, in the edit, routing and repair stages alike.
# The flow's layer adjustments stand for wires that do not exist yet; here the kept wires are real,
# so met1 keeps 0.20 for its pins and rails and the other layers their full capacity.
proc holdoff_routing_resources {} {
    source $::env(PROJECT_DIR)/flow/global_route.tcl
    set_global_routing_layer_adjustment met1 0.20
    set_global_routing_layer_adjustment met2 0.00
    set_global_routing_layer_adjustment met3 0.00
    set_global_routing_layer_adjustment met4 0.00
}

# Every layer's capacitance per micron from the platform's set_layer_rc lines, times scale, for the
# estimates that the repair reads. Trial R38's sign-off extraction at ss held 1.13 times the
# capacitance that the global route's estimate gave the patch's nets in sum, and 1.22 times (median)
# on the 280 nets of more than 20 fF, where the repair works; placement estimates gave 1.52 times
# in sum.
proc holdoff_scale_layer_caps {scale} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set scaled 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer cap res]} {
            set_layer_rc -layer $layer -capacitance [expr {$cap * $scale}] -resistance $res
            incr scaled
        }
    }
    close $file
    if {$scaled == 0} {
        error "holdoff_scale_layer_caps: no set_layer_rc line with a capacitance in the platform's setRC.tcl"
    }
    set_wire_rc -signal -layer met1
    set_wire_rc -clock -layer met3
    puts "holdoff: capacitance of $scaled layers scaled by $scale for the repair's estimates"
}
