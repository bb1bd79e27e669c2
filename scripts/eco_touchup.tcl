# TOUCH-UP ECO
# The last electrical misses of the repaired, routed database are mended by name, from the findings
# that scripts/eco_touchup_find.tcl wrote with the extracted parasitics of that database:
#   resize INSTANCE MASTER  the driver takes the larger cell of its family;
#   split GATE              the clock gate gets a copy that shares its clock, enable and test
#                           inputs, and its clock pins are halved along the longer side of their
#                           spread, each half driven from its own centre;
#   remove CELL             a core_clk padding cell (a tap's delay buffer or a leaf driver's delay
#                           cell) is taken out and its input and output nets are joined.
# Only the cells so changed may move in legalization; their nets alone are routed again, and the
# antenna rule is repaired on them as in the ECO.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) "slow typ fast"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl

# FINDINGS
set edits {}
foreach findings [split $::env(TOUCHUP_FINDINGS) " "] {
    if {$findings eq ""} {
        continue
    }
    set channel [open $findings]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[catch {llength $line}] || [lindex $line 0] ni {resize split remove}} {
            error "eco_touchup: unparsed line in $findings: $line"
        }
        lappend edits $line
    }
    close $channel
}
puts "eco_touchup: [llength $edits] edits read"

# TIMING
# A clock trim (remove) brings its sinks' clock earlier, and with it the launch of every path that
# starts there, so hold is repaired after the edits, in function mode as sign-off times it (scan_en
# held low), at the three corners with the extraction that the findings came from. The port
# budgets count from the mean clock arrival, so the parasitics are read before the constraints
# and again after their loads.
set trims [llength [lsearch -all -index 0 $edits remove]]
if {$trims > 0} {
    set ::env(SCAN_PORTS) held
    set spefs [list slow $::env(TOUCHUP_SPEF_SLOW) typ $::env(TOUCHUP_SPEF_TYP) fast $::env(TOUCHUP_SPEF_FAST)]
    foreach {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    foreach {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
    puts "eco_touchup: before the edits"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

remove_fillers
source $::env(PROJECT_DIR)/flow/global_route.tcl
global_route -start_incremental

set changed {}
set touched_nets [dict create]
proc touch_nets {inst} {
    global touched_nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] $net
        }
    }
}
proc centre {points} {
    set n [llength $points]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]] / $n)}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]] / $n)}]
    return [list $x $y]
}

foreach edit $edits {
    set inst [$block findInst [lindex $edit 1]]
    if {$inst eq "NULL"} {
        error "eco_touchup: no instance [lindex $edit 1]"
    }
    switch [lindex $edit 0] {
        resize {
            set master [$db findMaster [lindex $edit 2]]
            if {$master eq "NULL"} {
                error "eco_touchup: no master [lindex $edit 2]"
            }
            puts "eco_touchup: [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
            touch_nets $inst
            $inst swapMaster $master
            lappend changed $inst
        }
        split {
            set gated [[$inst findITerm GCLK] getNet]
            set points {}
            foreach iterm [$gated getITerms] {
                if {[$iterm isInputSignal]} {
                    set box [[$iterm getInst] getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
                }
            }
            if {[llength $points] < 2} {
                error "eco_touchup: [$inst getName] drives [llength $points] clock pins, too few to split"
            }
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -integer -index $axis $points]
            set half [expr {[llength $sorted] / 2}]
            set first [lrange $sorted 0 $half-1]
            set second [lrange $sorted $half end]
            # The gate keeps the half whose centre lies nearer to it.
            set location [$inst getLocation]
            set distance {}
            foreach part [list $first $second] {
                lassign [centre $part] x y
                lappend distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
            }
            if {[lindex $distance 1] < [lindex $distance 0]} {
                lassign [list $second $first] first second
            }
            set name "[$inst getName]_touchup"
            if {[$block findInst $name] ne "NULL"} {
                error "eco_touchup: $name exists already"
            }
            touch_nets $inst
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_touchup"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach point $second {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            dict set touched_nets [$net getName] $net
            set master [$inst getMaster]
            foreach cell [list $inst $copy] part [list $first $second] {
                lassign [centre $part] x y
                $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $cell setOrient R0
                $cell setPlacementStatus PLACED
                lappend changed $cell
            }
            puts "eco_touchup: [$inst getName] keeps [llength $first] clock pins, $name takes [llength $second]"
        }
        remove {
            # The joined net keeps the input net where that has other loads (a leaf driver's first
            # delay cell hangs on a local tree net), else the output net, so that a tap net keeps
            # its name and its loads and only its driver changes.
            set input [$inst findITerm A]
            set output [$inst findITerm X]
            if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
                error "eco_touchup: [$inst getName] is not a connected buffer"
            }
            set in_net [$input getNet]
            set out_net [$output getNet]
            if {[$in_net getSigType] ne "CLOCK" && [$out_net getSigType] ne "CLOCK"} {
                error "eco_touchup: [$inst getName] is not on a clock net"
            }
            set others 0
            foreach iterm [$in_net getITerms] {
                if {[[$iterm getInst] getName] ne [$inst getName]} {
                    incr others
                }
            }
            odb::dbInst_destroy $inst
            if {$others > 1} {
                set kept $in_net
                set gone $out_net
            } else {
                set kept $out_net
                set gone $in_net
            }
            foreach iterm [$gone getITerms] {
                $iterm disconnect
                $iterm connect $kept
            }
            if {[$gone getWire] ne "NULL"} {
                odb::dbWire_destroy [$gone getWire]
            }
            dict unset touched_nets [$gone getName]
            odb::dbNet_destroy $gone
            dict set touched_nets [$kept getName] $kept
            puts "eco_touchup: [lindex $edit 1] removed, [$kept getName] takes the loads of the joined net"
        }
    }
}
# The nets that the edits changed keep the parasitics read above where the timing graph can still
# use them; a pin that a trim joined to a net has no wire of its own there until it is routed.
if {$trims > 0} {
    puts "eco_touchup: after the edits"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set present [dict create]
    foreach inst [$block getInsts] {
        dict set present [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $present [$inst getName]] || [dict get $present [$inst getName]] ne [[$inst getMaster] getName]} {
            lappend changed $inst
            incr added
        }
    }
    puts "eco_touchup: $added cells added or resized by the hold repair"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
foreach inst $changed {
    touch_nets $inst
}
global_connect

# LEGALIZATION
# Every other cell is locked; only those locked here are released again, since the taps stay locked.
set locked {}
set moving [dict create]
foreach inst $changed {
    dict set moving [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $changed {
    set location [$inst getLocation]
    puts [format "eco_touchup: %s placed at (%.2f, %.2f) um" [$inst getName] \
        [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]]
}

# ROUTING
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched:
# the first attempt of run R45's touch-up stopped so on a reset pin 280 um from every changed cell.
# The pins that an earlier attempt named (TOUCHUP_ACCESS_PINS, one a line) have their nets routed
# again as well. A second detailed route in the same session, after such a stop, began from 48,000
# violations, so each attempt is a session of its own (Makefile).
set access_pins {}
if {[file exists $::env(TOUCHUP_ACCESS_PINS)]} {
    set channel [open $::env(TOUCHUP_ACCESS_PINS)]
    set access_pins [split [string trim [read $channel]] "\n"]
    close $channel
}
foreach pin $access_pins {
    if {$pin eq ""} {
        continue
    }
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
        error "eco_touchup: unparsed pin $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
        error "eco_touchup: no net at $pin"
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "eco_touchup: $pin had no access point in an earlier attempt, net [$net getName] routed again"
    dict set touched_nets [$net getName] $net
}
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_touchup: [llength $changed] cells changed, [dict size $touched_nets] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_touchup.rpt

source $::env(PROJECT_DIR)/flow/antenna_repair.tcl
source $::env(PROJECT_DIR)/flow/clock_guides.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_touchup_route_drc.rpt -droute_end_iter 64 -verbose 1]
# A stop on a pin without an access point adds the pins that the router names to
# TOUCHUP_ACCESS_PINS for the next attempt, and ends this one.
proc route_touched {route_args} {
    hold_trunk_guides
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
    if {[string match *DRT-1231* $message] && [llength $pins] > 0} {
        set channel [open $::env(TOUCHUP_ACCESS_PINS) a]
        foreach pin $pins {
            puts $channel $pin
        }
        close $channel
        error "eco_touchup: the detailed route stopped on [llength $pins] pins without an access point: $pins"
    }
    error "eco_touchup: the detailed route stopped: $message"
}
route_touched $route_args
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
    repair_antennas_on_kept_nets
    route_touched $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_touchup_antennas.log

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
puts "eco_touchup: wrote $::env(ECO_OUT)"

# The SDC of the repaired database goes with the touched-up one: the touch-up changes no constraint.
file copy -force [file rootname $::env(ECO_IN)].sdc [file rootname $::env(ECO_OUT)].sdc
