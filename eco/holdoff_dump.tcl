# Writes one netlist as plain text for eco/holdoff_match.py: release 1.2's routed database
# (DUMP_DB) or the patched netlist (DUMP_NETLIST). One line a port ("port NAME DIRECTION NET") and
# one a cell ("inst NAME MASTER DONT_TOUCH X Y", its centre in database units), followed by a line per signal pin
# ("pin PIN DIRECTION NET"); a net line ("net NAME DONT_TOUCH") for each signal net.
# Fields are separated by tabs, since names carry brackets and slashes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(DUMP_DB)] && $::env(DUMP_DB) ne ""} {
    read_db $::env(DUMP_DB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(DUMP_NETLIST)
    link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
proc direction {term} {
    if {[$term isOutputSignal]} {
        return O
    }
    if {[$term isInputSignal]} {
        return I
    }
    return X
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
    incr ports
}
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch] $x $y] "\t"]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        puts $out [join [list pin [[$iterm getMTerm] getName] [direction $iterm] [[$iterm getNet] getName]] "\t"]
    }
    incr cells
}
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $out [join [list net [$net getName] [$net isDoNotTouch]] "\t"]
    incr nets
}
close $out
puts "holdoff_dump: $ports ports, $cells cells, $nets nets written to $::env(DUMP_OUT)"
