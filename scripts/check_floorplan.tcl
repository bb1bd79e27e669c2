set failures 0

proc verdict {ok name text} {
    global failures
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]

# OUTLINE
set ratio [expr {$core_width / $core_height}]
set planned_ratio [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
verdict [expr {abs($ratio - $planned_ratio) < 0.01 && abs($planned_ratio - 1.3) < 0.01}] outline \
    [format "core %.1f x %.1f um, %.3f:1 (planned 1.3:1)" $core_width $core_height $ratio]

# UTILIZATION
# The starting figure is the synthesized netlist (cells and macros) over the core, as the flow
# sized it. The placed figure adds scan flops, taps, buffers and resizing.
set synth_area ""
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
    regexp {Chip area for top module '\\shelf_acq': ([0-9.]+)} $line -> synth_area
}
close $stat
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$synth_area eq ""} {
    verdict 0 utilization "no top-level area in $::env(REPORTS_DIR)/synth_stat.txt"
} else {
    set start [expr {100.0 * $synth_area / $core_area}]
    verdict [expr {abs($start - $::env(CORE_UTILIZATION)) <= 1.0 && $::env(CORE_UTILIZATION) == 45}] utilization \
        [format "starting %.1f%% (synthesized %.0f um2 over core %.0f um2, planned 45%%)" $start $synth_area $core_area]
}
puts [format "INFO utilization: placed %.1f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# MACROS
set banks [dict create]
set displays [dict create]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {bank\D{0,2}([0-7])} [$inst getName] -> number]} {
        dict set banks $number $inst
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {display\D{0,2}([01])} [$inst getName] -> number]} {
        dict set displays $number $inst
    }
}
verdict [expr {[dict size $banks] == 8 && [dict size $displays] == 2 && [llength $macros] == 10}] macros \
    "[dict size $banks] banks, [dict size $displays] display banks, [llength $macros] macros in all"

foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set status [$inst getPlacementStatus]
    set fixed [expr {$status in {FIRM LOCKED COVER}}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    verdict [expr {$inside && $fixed && $on_grid}] placement \
        "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) $status, inside core $inside, on the 5 nm grid $on_grid"
    set top [um [$box yMax]]
    set offset [expr {fmod($top + 1000 * 6.9, 6.9)}]
    set offset [expr {min($offset, 6.9 - $offset)}]
    verdict [expr {$offset < 0.01}] top_edge \
        [format "%s top edge at %.3f um, %.3f um from a 6.9 um router cell boundary" [$inst getName] $top $offset]
}

# Keep-out between macros, measured on the axis where they face each other
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set gap_x [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
        set gap_y [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap < 200.0} {
            verdict [expr {$gap >= 60.0}] channel [format "%s to %s %.1f um (at least 60)" \
                [[lindex $macros $i] getName] [[lindex $macros $j] getName] $gap]
        }
    }
}

# Rows 1 to 4 from the south, west and east column, and the orientation of each row
set plan {
    0 {1 0 MX} 2 {1 1 MX}
    4 {2 0 R0} 6 {2 1 R0}
    1 {3 0 MX} 3 {3 1 MX}
    5 {4 0 R0} 7 {4 1 R0}
}
if {[dict size $banks] == 8} {
    set row_y [dict create]
    set column_x [dict create]
    dict for {number place} $plan {
        lassign $place row column orient
        set inst [dict get $banks $number]
        set box [$inst getBBox]
        verdict [expr {[$inst getOrient] eq $orient}] orientation \
            "bank$number ([$inst getName]) is [$inst getOrient], planned $orient"
        dict lappend row_y $row [$box yMin]
        dict lappend column_x $column [$box xMin]
    }
    set rows_ok 1
    for {set row 1} {$row <= 4} {incr row} {
        set ys [lsort -unique [dict get $row_y $row]]
        if {[llength $ys] != 1 || ($row > 1 && [lindex $ys 0] <= $previous)} {
            set rows_ok 0
        }
        set previous [lindex $ys 0]
    }
    set columns_ok [expr {[llength [lsort -unique [dict get $column_x 0]]] == 1 &&
                          [llength [lsort -unique [dict get $column_x 1]]] == 1 &&
                          [lindex [dict get $column_x 0] 0] < [lindex [dict get $column_x 1] 0]}]
    verdict [expr {$rows_ok && $columns_ok}] arrangement \
        "banks in two columns of four rows, slices paired as planned: rows $rows_ok, columns $columns_ok"
}
if {[dict size $displays] == 2 && [dict size $banks] == 8} {
    set bank_east [[[dict get $banks 2] getBBox] xMax]
    foreach {number orient} {0 R0 1 MX} {
        set inst [dict get $displays $number]
        verdict [expr {[$inst getOrient] eq $orient}] orientation \
            "display$number ([$inst getName]) is [$inst getOrient], planned $orient"
        verdict [expr {[[$inst getBBox] xMin] > $bank_east}] display_region \
            "display$number lies east of the bank block"
    }
}

# PINS
# Each group on its planned edge: lane k in the k-th quarter of the west edge from the north,
# the trigger on the north edge over segment_ctrl (55 to 75% of the width), core clock and reset
# at the middle of the south edge.
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set wrong {}
set placed 0
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set box ""
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set box $shape
            if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
                lappend high_pins $name
            }
        }
    }
    if {$box eq ""} {
        lappend wrong "$name unplaced"
        continue
    }
    incr placed
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box xMin] <= $die_left} {
        set edge west
    } elseif {[$box xMax] >= $die_right} {
        set edge east
    } elseif {[$box yMin] <= $die_bottom} {
        set edge south
    } else {
        set edge north
    }
    set from_north [expr {($die_top - $y) / $die_height}]
    set along [expr {($x - $die_left) / $die_width}]
    if {[regexp {^lane(\d)_|^lane_clk(\d)$|^lane_rst_n(\d)$} $name -> k1 k2 k3]} {
        set k "$k1$k2$k3"
        set ok [expr {$edge eq "west" && $from_north >= $k / 4.0 && $from_north <= ($k + 1) / 4.0}]
        set plan "west, quarter $k from the north"
    } elseif {[string match trig_* $name]} {
        set ok [expr {$edge eq "north" && $along >= 0.55 && $along <= 0.75}]
        set plan "north, 55 to 75% of the width"
    } elseif {[string match ro_* $name] || [string match reg_* $name]} {
        set ok [expr {$edge eq "east"}]
        set plan east
    } elseif {$name in {core_clk core_rst_n}} {
        set ok [expr {$edge eq "south" && abs($along - 0.5) <= 0.05}]
        set plan "south, middle"
    } elseif {[string match scan_* $name]} {
        set ok [expr {$edge eq "south"}]
        set plan south
    } else {
        set ok 0
        set plan "no group"
    }
    if {!$ok} {
        lappend wrong "$name on the $edge edge, planned $plan"
    }
}
verdict [expr {[llength $wrong] == 0 && $placed > 0}] pins "$placed signal pins, [llength $wrong] off their edge"
foreach line [lrange $wrong 0 19] {
    puts "  $line"
}

# LAYERS
# Signals stay on met1 to met4, and the supply pins are the met5 stripes.
verdict [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"}] layers \
    "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
verdict [expr {[llength $high_pins] == 0}] layers "[llength $high_pins] signal pins above $::env(MAX_ROUTING_LAYER)"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
                incr high_wires
            }
        }
    }
}
verdict [expr {$high_wires == 0}] layers "$high_wires signal wire shapes above $::env(MAX_ROUTING_LAYER)"
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                foreach shape [$pin getBoxes] {
                    lappend layers [[$shape getTechLayer] getName]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    verdict [expr {$layers eq "met5"}] supply_pins "$supply pins on {$layers}"
}

# GRID OVER MACROS
# No met4 stripe crosses a macro, and met5 stripes run over every one to reach its ring.
set met4_over 0
set fed {}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            foreach inst $macros {
                set box [$inst getBBox]
                if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] &&
                    [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
                    if {$layer eq "met4"} {
                        incr met4_over
                    } elseif {$layer eq "met5"} {
                        dict set fed "$supply [$inst getName]" 1
                    }
                }
            }
        }
    }
}
verdict [expr {$met4_over == 0}] grid "$met4_over met4 stripe shapes over macros"
verdict [expr {[dict size $fed] == 2 * [llength $macros]}] grid \
    "[dict size $fed] of [expr {2 * [llength $macros]}] macro supplies crossed by met5 stripes"

if {$failures} {
    puts "FLOORPLAN FAIL: $failures checks failed on $::env(CHECK_DB)"
    exit 1
}
puts "FLOORPLAN PASS: $::env(CHECK_DB)"
