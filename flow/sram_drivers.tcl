# Hooks are sourced inside a procedure, so the site search below shares these as globals.
global dbu site_width buffer_width buffer_height row_spans taken_spans
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell sky130_fd_sc_hd__buf_4
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]

# ROWS AND FIXED CELLS
# Each row by its lower edge, with the spans that taps and end caps already hold
set row_spans [dict create]
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
}
set taken_spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest free site to a wanted buffer centre, searched row by row out to 20 um
proc free_site {x y} {
    global row_spans taken_spans site_width buffer_width buffer_height dbu
    set reach [expr {20 * $dbu}]
    set best {}
    set best_cost ""
    dict for {row_y spans} $row_spans {
        set dy [expr {abs($row_y + $buffer_height / 2 - $y)}]
        if {$dy > $reach} {
            continue
        }
        foreach span $spans {
            lassign $span row_left row_right orient
            set start [expr {$row_left + round(($x - $buffer_width / 2 - $row_left) / double($site_width)) * $site_width}]
            for {set step 0} {$step * $site_width <= $reach} {incr step} {
                set found 0
                foreach left [lsort -unique [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]]] {
                    set right [expr {$left + $buffer_width}]
                    if {$left < $row_left || $right > $row_right} {
                        continue
                    }
                    set free 1
                    if {[dict exists $taken_spans $row_y]} {
                        foreach used [dict get $taken_spans $row_y] {
                            if {$left < [lindex $used 1] && [lindex $used 0] < $right} {
                                set free 0
                                break
                            }
                        }
                    }
                    if {!$free} {
                        continue
                    }
                    set cost [expr {abs($left + $buffer_width / 2 - $x) + $dy}]
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best [list $left $row_y $orient]
                        set best_cost $cost
                    }
                    set found 1
                }
                if {$found} {
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        error "sram_drivers: no free site within 20 um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    dict lappend taken_spans [lindex $best 1] [list [lindex $best 0] [expr {[lindex $best 0] + $buffer_width}]]
    return $best
}

# SRAM INPUT DRIVERS
# Every address, mask, data, write enable and chip select net of a macro gets a buf_4 of its own
# beside the pins, so that the pin sees a short wire from a strong driver whatever the long net
# behind it does. Constant nets from tie cells never switch and keep their tie cell.
set inputs {^(addr0|addr1|wmask0|din0|csb0|csb1|web0)(\[|$)}
set buffers {}
set constant 0
foreach macro [$block getInsts] {
    if {![string match sky130_sram_* [[$macro getMaster] getName]]} {
        continue
    }
    set macro_box [$macro getBBox]

    # Input pins by net, in groups within 20 um of each other
    # The display banks take one 8-bit sample on four bytes of din0, so one net reaches pins that
    # lie up to 170 um apart, and each of those pins gets a buffer of its own.
    set groups {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {![regexp $inputs $pin] || $net eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set joined 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] group_net group_x group_y group_iterms
            if {$group_net eq $net && abs([$box xMin] - $group_x) + abs([$box yMin] - $group_y) <= 20 * $dbu} {
                lset groups $i 3 [concat $group_iterms [list $iterm]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $net [$box xMin] [$box yMin] [list $iterm]]
        }
    }

    foreach group $groups {
        lassign $group net - - iterms
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            incr constant [llength $iterms]
            continue
        }

        # Wanted buffer centre, just outside the edge that holds the pins
        set x 0
        set y 0
        set loads {}
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
            lappend loads [sta::find_pin [$macro getName]/[[$iterm getMTerm] getName]]
        }
        set edges [list \
            west [expr {$x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $x}] \
            south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}]]
        set edge [lindex [lsort -stride 2 -index 1 -real $edges] 0]
        switch $edge {
            west {set x [expr {[$macro_box xMin] - $buffer_width / 2}]}
            east {set x [expr {[$macro_box xMax] + $buffer_width / 2}]}
            south {set y [expr {[$macro_box yMin] - $buffer_height / 2}]}
            north {set y [expr {[$macro_box yMax] + $buffer_height / 2}]}
        }
        lassign [free_site $x $y] left bottom orient

        set pin [string map {[ _ ] {}} [[[lindex $iterms 0] getMTerm] getName]]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
            -location [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]] \
            -buffer_name sram_driver_${pin}_ -net_name sram_drive_${pin}_]

        # The buffer keeps its site through every later legalization
        set inst [sta::sta_to_db_inst $buffer]
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        lappend buffers $buffer
    }
}
puts "sram_drivers: [llength $buffers] buffers added, $constant tied pins left on their tie cells"

# SUPPLIES OF NEW CELLS
# The drivers and the port buffers join no supply net until the global connections are applied
# again.
global_connect

# KEPT FROM REPAIR
# Repair may not buffer a driver's pin net or remove the driver. The driver itself stays free, since
# repair_design stops (RSZ-3006) when it has to buffer a net with a dont_touch cell among its loads.
foreach buffer $buffers {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
