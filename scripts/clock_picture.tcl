set database $::env(CLOCK_DB)
set drawing $::env(CLOCK_PICTURE_MVG)
if {![file exists $database]} {
    puts stderr "clock_picture: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# CLOCK CELLS
# Input and output pin of every cell the walk passes through. Anything else on the net is a sink.
set clock_cells {
    sky130_fd_sc_hd__clkbuf_* {A X}
    sky130_fd_sc_hd__buf_* {A X}
    sky130_fd_sc_hd__clkdlybuf4s* {A X}
    sky130_fd_sc_hd__clkinv_* {A Y}
    sky130_fd_sc_hd__inv_* {A Y}
    sky130_fd_sc_hd__sdlclkp_* {CLK GCLK}
}

proc clock_pins {inst} {
    set master [[$inst getMaster] getName]
    foreach {pattern pins} $::clock_cells {
        if {[string match $pattern $master]} {
            return $pins
        }
    }
    return {}
}

proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc tier {inst} {
    set name [$inst getName]
    if {$name eq "core_clk_root" || [string match core_clk_trunk_* $name] || [string match core_clk_feed_* $name]} {
        return trunk
    }
    return local
}

# WALK FROM THE PORT
# Every clock cell keeps its position and its driver, and every driver the positions of its sinks.
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts stderr "clock_picture: no core_clk port net"
    exit 1
}
set pin_box [$port getBBox]
set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
set drivers [dict create]
set sinks [dict create]
set queue [list [list [$port getNet] ""]]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pins [clock_pins $inst]
        if {[llength $pins] > 0 && [[$iterm getMTerm] getName] eq [lindex $pins 0]} {
            set output [[$inst findITerm [lindex $pins 1]] getNet]

            # The tree builder's dummy loads have no output net and are left out.
            if {$output ne "NULL"} {
                dict set drivers $inst [list [center $inst] $driver]
                lappend queue [list $output $inst]
            }
        } elseif {$driver ne ""} {
            dict lappend sinks $driver [center $iterm]
        }
    }
}

# TRUNK CHECKS
# A tap is the first feed buffer of its chain, where the trunk hands over to a local tree.
set root ""
set taps {}
dict for {inst entry} $drivers {
    set name [$inst getName]
    if {$name eq "core_clk_root"} {
        set root $inst
    }
    if {[string match core_clk_feed_* $name] && ![string match core_clk_feed_* [[lindex $entry 1] getName]]} {
        lappend taps $inst
    }
}
if {$root eq ""} {
    puts stderr "clock_picture: core_clk_root is not on the core_clk network"
    exit 1
}
if {[llength $taps] == 0} {
    puts stderr "clock_picture: no core_clk_feed buffer on the core_clk network"
    exit 1
}

# PICTURE SCALE
# Microns map to pixels with y upwards. A band under the die holds the legend.
set die [$block getDieArea]
set width 1600
set margin 16
set legend_height 64
set scale [expr {($width - 2 * $margin) / double([$die dx])}]
set height [expr {round([$die dy] * $scale) + 2 * $margin + $legend_height}]
set die_bottom [expr {$margin + [$die dy] * $scale}]

proc pixel {point} {
    lassign $point x y
    return [format "%.1f,%.1f" [expr {$::margin + ($x - [$::die xMin]) * $::scale}] \
        [expr {$::die_bottom - ($y - [$::die yMin]) * $::scale}]]
}

proc style {stroke width {opacity 1.0}} {
    return "stroke '$stroke' stroke-width $width stroke-opacity $opacity stroke-linecap round fill none"
}

proc marker {shape point radius} {
    lassign [split [pixel $point] ,] x y
    if {$shape eq "circle"} {
        return "circle $x,$y [expr {$x + $radius}],$y"
    }
    if {$shape eq "square"} {
        return [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {$x - $radius}] [expr {$y - $radius}] [expr {$x + $radius}] [expr {$y + $radius}]]
    }
    return [format "polygon %.1f,%.1f %.1f,%.1f %.1f,%.1f %.1f,%.1f" $x [expr {$y - $radius}] [expr {$x + $radius}] $y \
        $x [expr {$y + $radius}] [expr {$x - $radius}] $y]
}

# EDGES BY LEVEL
set trunk_lines [list "line [pixel $pin_location] [pixel [center $root]]"]
set local_lines {}
set trunk_count 0
set local_count 0
set delay_count 0
dict for {inst entry} $drivers {
    lassign $entry location driver
    if {[tier $inst] eq "trunk"} {
        incr trunk_count
    } elseif {![dict exists $sinks $inst]} {
        incr [expr {[string match clkbuf_* [$inst getName]] ? "local_count" : "delay_count"}]
    }
    if {$driver eq ""} {
        continue
    }
    set line "line [pixel [lindex [dict get $drivers $driver] 0]] [pixel $location]"
    if {[tier $driver] eq "trunk"} {
        lappend trunk_lines $line
    } else {
        lappend local_lines $line
    }
}

# LEAF DRIVERS
# A leaf driver is drawn to the centroid of its sinks, because lines to every register would
# cover the die.
set leaf_lines {}
set gate_dots {}
set buffer_dots {}
set sink_count 0
set gate_count 0
dict for {inst points} $sinks {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set location [lindex [dict get $drivers $inst] 0]
    lappend leaf_lines "line [pixel $location] [pixel [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]]"
    incr sink_count [llength $points]
    if {[lindex [clock_pins $inst] 0] eq "CLK"} {
        incr gate_count
        lappend gate_dots [marker circle $location 1.8]
    } else {
        lappend buffer_dots [marker circle $location 1.8]
    }
}

# DRAWING
set trunk_style [style #d03020 3.5]
set local_style [style #3868c8 0.9 0.75]
set leaf_style [style #58a058 0.9 0.9]
set out [open $drawing w]
puts $out "viewbox 0 0 $width $height"
puts $out "fill white rectangle 0,0 $width,$height"
puts $out "push graphic-context [style #404040 1.5]"
puts $out "rectangle [pixel [list [$die xMin] [$die yMax]]] [pixel [list [$die xMax] [$die yMin]]]"
puts $out "pop graphic-context"

set macro_count 0
puts $out "push graphic-context stroke '#707070' stroke-width 1.2 fill '#e4e4e4'"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "rectangle [pixel [list [$box xMin] [$box yMax]]] [pixel [list [$box xMax] [$box yMin]]]"
        incr macro_count
    }
}
puts $out "pop graphic-context"

puts $out "push graphic-context $local_style\n[join $local_lines \n]\npop graphic-context"
puts $out "push graphic-context $leaf_style\n[join $leaf_lines \n]\npop graphic-context"
puts $out "push graphic-context stroke none fill '#3c8c3c'\n[join $buffer_dots \n]\npop graphic-context"
puts $out "push graphic-context stroke none fill '#9040b0'\n[join $gate_dots \n]\npop graphic-context"
puts $out "push graphic-context $trunk_style\n[join $trunk_lines \n]\npop graphic-context"
puts $out "push graphic-context stroke black stroke-width 1 fill '#ffb000'"
foreach tap $taps {
    puts $out [marker diamond [center $tap] 6]
}
puts $out [marker square [center $root] 7]
puts $out "pop graphic-context"

# LEGEND
# Two rows of a swatch and its label. A column is as wide as its longer label.
set items [list \
    "$trunk_style line 0,-5 28,-5" "trunk: [$root getName], [expr {$trunk_count - 1}] trunk and feed buffers" \
    "[style #3868c8 2] line 0,-5 28,-5" "local trees: $local_count buffers, $delay_count gate delay cells" \
    "stroke none fill '#9040b0' circle 8,-5 11,-5 fill '#3c8c3c' circle 20,-5 23,-5" \
        "leaf drivers: $gate_count gates, [expr {[dict size $sinks] - $gate_count}] buffers" \
    "[style #58a058 2] line 0,-5 28,-5" "to the centroid of their $sink_count sinks" \
    "stroke black stroke-width 1 fill '#ffb000' rectangle 7,-12 21,2" "root buffer at the core_clk pin" \
    "stroke black stroke-width 1 fill '#ffb000' polygon 14,-12 20,-5 14,2 8,-5" "[llength $taps] taps (feed buffers)" \
    "stroke '#707070' stroke-width 1.2 fill '#e4e4e4' rectangle 2,-12 26,2" "$macro_count SRAM macros" \
    "" "core_clk, [file tail $database]"]
set columns {}
set x $margin
for {set column 0} {$column < 4} {incr column} {
    lappend columns $x
    set longest [expr {max([string length [lindex $items [expr {2 * $column + 1}]]], [string length [lindex $items [expr {2 * $column + 9}]]])}]
    set x [expr {$x + 36 + 8 * $longest + 24}]
}
set index 0
foreach {swatch label} $items {
    set x [lindex $columns [expr {$index % 4}]]
    set y [expr {$die_bottom + $margin + 18 + 24 * ($index / 4)}]
    puts $out "push graphic-context translate $x,$y $swatch pop graphic-context"
    puts $out "push graphic-context font 'DejaVu-Sans' font-size 14 stroke none fill black text [expr {$x + 36}],$y '$label' pop graphic-context"
    incr index
}
close $out

puts "clock_picture: $drawing, $trunk_count trunk buffers, [llength $taps] taps, $local_count local buffers,\
    $delay_count gate delay cells, [dict size $sinks] leaf drivers, $sink_count sinks, $macro_count macros"
