set lef $::env(CHECK_LEF)
set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

foreach input [list $::env(CHECK_DB) $lef] {
    if {![file exists $input] || [file size $input] == 0} {
        puts "FAIL input: $input is missing or empty"
        puts "ABSTRACT CHECK FAIL"
        exit 1
    }
}
read_db $::env(CHECK_DB)
read_lef $lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster shelf_acq]
if {$master eq "NULL"} {
    puts "FAIL macro: no shelf_acq in $lef"
    puts "ABSTRACT CHECK FAIL"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# SIZE
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && $width == [$die dx] && $height == [$die dy]}] \
    "size: [um $width] x [um $height] um, die [um [$die dx]] x [um [$die dy]] um"

# SIGNAL PINS
# The sides follow the pin constraints of the floorplan.
set sides {
    west  {lane*_data* lane*_frame lane_clk* lane_rst_n*}
    north {trig_*}
    east  {ro_* reg_*}
    south {core_clk core_rst_n scan_*}
}
set signal_layers {met1 met2 met3 met4}
set pins {}
foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] $mterm
}

set missing {}
set misplaced {}
set wrong_layer {}
set wrong_direction {}
set moved {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    incr ports
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        lappend missing $name
        continue
    }
    set mterm [dict get $pins $name]
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend wrong_direction $name
    }

    set planned ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $side
            }
        }
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes $box
        }
    }
    if {![llength $boxes]} {
        lappend missing $name
        continue
    }
    foreach box $boxes {
        set found {}
        if {[$box xMin] == 0} { lappend found west }
        if {[$box xMax] == $width} { lappend found east }
        if {[$box yMin] == 0} { lappend found south }
        if {[$box yMax] == $height} { lappend found north }
        if {$planned eq "" || $found ne [list $planned]} {
            lappend misplaced "$name ($found, planned $planned)"
        }
        if {[[$box getTechLayer] getName] ni $signal_layers} {
            lappend wrong_layer "$name ([[$box getTechLayer] getName])"
        }
    }

    # The abstract's pin is the database's pin shape.
    set drawn {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set written {}
    foreach box $boxes {
        lappend written [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[lsort $drawn] ne [lsort $written]} {
        lappend moved $name
    }
}
set extra {}
dict for {name mterm} $pins {
    if {[$mterm getSigType] eq "SIGNAL" && [$block findBTerm $name] eq "NULL"} {
        lappend extra $name
    }
}
verdict [expr {![llength $missing] && ![llength $extra]}] \
    "signal pins: $ports ports, [expr {[dict size $pins] - 2}] signal pins in the abstract, missing: [lrange $missing 0 9], extra: [lrange $extra 0 9]"
verdict [expr {![llength $wrong_direction]}] "directions: [llength $wrong_direction] differ [lrange $wrong_direction 0 9]"
verdict [expr {![llength $misplaced]}] "sides: [llength $misplaced] off their planned side [lrange $misplaced 0 9]"
verdict [expr {![llength $wrong_layer]}] "pin layers: [llength $wrong_layer] outside met1 to met4 [lrange $wrong_layer 0 9]"
verdict [expr {![llength $moved]}] "pin shapes: [llength $moved] differ from the database [lrange $moved 0 9]"

# OBSTRUCTIONS
# met1 to met4 are blocked over the whole outline, and met5 is left to the supply pins.
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set blocked $layer whole
    } elseif {![dict exists $blocked $layer]} {
        dict set blocked $layer part
    }
}
foreach layer $signal_layers {
    verdict [expr {[dict exists $blocked $layer] && [dict get $blocked $layer] eq "whole"}] \
        "obstruction $layer: [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {none}}]"
}
verdict [expr {![dict exists $blocked met5]}] \
    "obstruction met5: [expr {[dict exists $blocked met5] ? [dict get $blocked met5] : {none}}]"

# SUPPLY PINS
# The met5 stripes of each supply net, and nothing else, are that net's pin.
foreach type {POWER GROUND} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq $type} {
            lappend nets $net
        }
    }
    if {[llength $nets] != 1} {
        verdict 0 "supply $type: [llength $nets] nets in the database"
        continue
    }
    set net [lindex $nets 0]
    set name [$net getName]
    set stripes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![dict exists $pins $name]} {
        verdict 0 "supply $name: no pin in the abstract"
        continue
    }
    set mterm [dict get $pins $name]
    set shapes {}
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    verdict [expr {[$mterm getSigType] eq $type}] "supply $name: use [$mterm getSigType]"
    verdict [expr {[dict keys $layers] eq "met5" && [lsort $shapes] eq [lsort $stripes]}] \
        "supply $name: [llength $shapes] shapes on [dict keys $layers], [llength $stripes] met5 stripes in the database"
    set west [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 0}]]
    set east [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    puts "note supply $name: stripes start at most [um $west] um from the west edge and end at most [um [expr {$width - $east}]] um from the east edge"
}

if {$failures} {
    puts "ABSTRACT CHECK FAIL ($failures)"
    exit 1
}
puts "ABSTRACT CHECK PASS"
