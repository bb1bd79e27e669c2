# Fan-in cones of the registers that the holdoff adds or changes, read from the patched netlist and
# written as a Tcl file for eco/holdoff_eco.tcl. Registers, macros, ports and the nets that the
# database already carries (CONES_CUTS) bound each cone.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(CONES_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 1
    }
    return [regexp {^sky130_fd_sc_hd__(s?e?df|s?dl(x|r|clkp))} [$master getName]]
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# TARGET REGISTERS
# The holdoff's registers are new. Besides them only trig_armed and the low half of the segment
# unit's read data take a new next-state function (specification, trigger holdoff ECO).
set targets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![sequential $inst]} {
        continue
    }
    foreach pattern $::env(CONES_REGISTERS) {
        if {[string match $pattern $name]} {
            lappend targets $inst
            break
        }
    }
}

# CUTS
# Nets of the patched netlist that the database already carries, with the database's name
# (eco/holdoff_match.py). A cone ends at such a net, so that only the logic that the change needs is
# copied; the rest of the patched netlist's cone is the database's own logic.
set cuts [dict create]
set listing [open $::env(CONES_CUTS)]
while {[gets $listing line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign [split $line "\t"] patched_net database_net
    dict set cuts $patched_net $database_net
}
close $listing

# CONES
set cells [dict create]
set sources [dict create]
set visited [dict create]
set stack {}
foreach register $targets {
    lappend stack [[$register findITerm D] getNet]
}
while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set name [$net getName]
    if {[dict exists $visited $name]} {
        continue
    }
    dict set visited $name 1
    if {[dict exists $cuts $name]} {
        dict set sources $name [list dbnet [dict get $cuts $name] ""]
        continue
    }
    set driver ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list port [$bterm getName] ""]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            set driver [list register [$inst getName] [[$iterm getMTerm] getName]]
        } else {
            set driver [list gate [$inst getName] [[$iterm getMTerm] getName]]
            if {![dict exists $cells [$inst getName]]} {
                set pins {}
                foreach pin [signal_iterms $inst] {
                    lappend pins [[$pin getMTerm] getName] [[$pin getNet] getName]
                    if {[$pin isInputSignal]} {
                        lappend stack [$pin getNet]
                    }
                }
                dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
            }
        }
    }
    if {$driver eq ""} {
        error "holdoff_cones: net $name has no driver"
    }
    if {[lindex $driver 0] ne "gate"} {
        dict set sources $name [lrange $driver 0 2]
    }
}

# CLOCK AND RESET
# A new register's clock and reset reach it through a tree in the database. For each such net the
# registers that it reaches in the patched netlist are listed, so that the new pin can take the
# tree's net at the nearest of them.
set anchors [dict create]
foreach register $targets {
    foreach iterm [signal_iterms $register] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin eq "D"} {
            continue
        }
        set net [$iterm getNet]
        if {[dict exists $anchors [$net getName]]} {
            continue
        }
        set sinks {}
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [sequential [$sink getInst]]} {
                lappend sinks [list [[$sink getInst] getName] [[$sink getMTerm] getName]]
            }
        }
        dict set anchors [$net getName] $sinks
    }
}

# REGISTERS
set registers {}
foreach register $targets {
    set pins {}
    foreach pin [signal_iterms $register] {
        lappend pins [[$pin getMTerm] getName] [[$pin getNet] getName]
    }
    lappend registers [list [$register getName] [[$register getMaster] getName] $pins]
}

set out [open $::env(CONES_OUT) w]
puts $out "# Written by eco/holdoff_cones.tcl from $::env(CONES_NETLIST)."
puts $out [list set cone_registers $registers]
puts $out [list set cone_cells $cells]
puts $out [list set cone_sources $sources]
puts $out [list set cone_anchors $anchors]
close $out

set masters [dict create]
dict for {name cell} $cells {
    dict incr masters [lindex $cell 0]
}
set cut_sources 0
dict for {name source} $sources {
    if {[lindex $source 0] eq "dbnet"} {
        incr cut_sources
    }
}
puts "holdoff_cones: [llength $registers] registers, [dict size $cells] gates, [dict size $sources] sources ($cut_sources of them the database's nets), [dict size $anchors] clock and reset nets"
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-32s %4d" $master [dict get $masters $master]]
}
foreach register $registers {
    puts "  register [lindex $register 0] [lindex $register 1]"
}
