# CLOCK PINS LEFT UNCONNECTED BY THE TREE BUILDER
# Run R11 came out of the tree with five gate copies whose clock pin the builder had left
# unconnected, which only sign-off's structure check showed. Every clock gate and register that
# has no clock net here is joined to the clock net of the nearest sink of the same kind, and the
# balance pass that follows takes it in like any other leaf. The flow stops if one is left.
set block [ord::get_db_block]

proc clock_pin {inst} {
    set master [$inst getMaster]
    if {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} {
        return [list gate [$inst findITerm CLK]]
    }
    if {[$master isSequential] && ![$master isBlock]} {
        foreach name {CLK CLK_N GATE GATE_N} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} {
                return [list register $iterm]
            }
        }
    }
    return {}
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set orphans {}
set connected [dict create gate {} register {}]
foreach inst [$block getInsts] {
    set found [clock_pin $inst]
    if {$found eq ""} {
        continue
    }
    lassign $found kind iterm
    if {[$iterm getNet] eq "NULL"} {
        lappend orphans [list $kind $inst $iterm]
    } elseif {[[$iterm getNet] getSigType] eq "CLOCK"} {
        dict lappend connected $kind [concat [center_of $inst] [list $iterm]]
    }
}

foreach orphan $orphans {
    lassign $orphan kind inst iterm
    lassign [center_of $inst] x y
    set best ""
    set best_distance ""
    foreach candidate [dict get $connected $kind] {
        lassign $candidate cx cy citerm
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $citerm
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_orphans: no clock net for [$inst getName]"
    }
    $iterm connect [$best getNet]
    puts [format "clock_orphans: %s joined to %s, %.1f um away" [$inst getName] [[$best getNet] getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "clock_orphans: [llength $orphans] clock pins joined"
