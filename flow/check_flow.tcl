source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS MATCH
# Every object query of the committed SDC must find something. The queries are wrapped while it
# is read, so an empty one is counted instead of passing as a warning.
set ::empty_queries {}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename $command ::sdc_query_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::sdc_query_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    lappend failures "the SDC stops with: $message"
}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::sdc_query_$command ::$command
}
foreach query $::empty_queries {
    lappend failures "SDC query matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
# Reset pins carry a bound to their synchronizers and no input delay, so missing input delays are
# not counted here. The scan inputs of swapped flops (SCD, SCE) stay tied until the chains are
# stitched, so they are counted apart.
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set unstitched 0
set section ""
foreach line [split $report "\n"] {
    if {[string match "Warning:*" $line]} {
        set section $line
        continue
    }
    set item [string trim $line]
    if {$item eq ""} {
        continue
    }
    if {[string match "*unconstrained endpoints*" $section] && [regexp {/(SCD|SCE)$} $item]} {
        incr unstitched
        continue
    }
    lappend failures "check_setup: $section $item"
}
puts "INFO $unstitched unconstrained scan inputs of unstitched flops"

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend failures "macro [$inst getName] is off the 5 nm grid"
    }
    foreach other $macros {
        set area [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
            [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            lappend failures "macro [$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $macros] != 10} {
    lappend failures "[llength $macros] macros, expected 10"
}

# SUPPLIES
# Every supply pin is on a supply net, and the grid reaches every fixed instance.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr loose
            }
        }
    }
}
if {$loose} {
    lappend failures "$loose supply pins of instances are not on a supply net"
}
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $supply} message]} {
        lappend failures "check_power_grid on $supply: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "FLOW CHECK FAIL: [llength $failures] problems on $::env(CHECK_DB)"
    exit 1
}
puts "FLOW CHECK PASS: $::env(CHECK_DB) with $::env(CHECK_SDC)"
