read_db $::env(NETLIST_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc signal_terms {master} {
    set terms {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend terms $mterm
        }
    }
    return $terms
}

# CHAIN TRACE
# A chain link runs from a Q pin to the next SCD pin, through any buffers or delay cells that
# repair and hold fixing put on it.
proc link_cell {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc link_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[link_cell $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[link_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc trace_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        if {$net eq "NULL"} {
            error "scan_shift_netlist: chain $chain ends in an unconnected pin after [llength $flops] flops"
        }
        set loads [link_loads $net]
        if {[llength $loads] != 1} {
            error "scan_shift_netlist: chain $chain has [llength $loads] scan loads after [llength $flops] flops"
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error "scan_shift_netlist: chain $chain reaches $object"
            }
            return $flops
        }
        if {[llength $flops] > 10000} {
            error "scan_shift_netlist: chain $chain does not end"
        }
        lappend flops $object
        set net [[$object findITerm Q] getNet]
    }
}

# DAMAGE
# For the failing run, the SCD pin of the middle flop of one chain is taken off its link and
# tied low by a new tie cell.
if {[info exists ::env(DAMAGE_CHAIN)]} {
    set chain $::env(DAMAGE_CHAIN)
    set flops [trace_chain $block $chain]
    set middle [expr {[llength $flops] / 2}]
    set victim [lindex $flops $middle]
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] scan_shift_damage_tie]
    set low [odb::dbNet_create $block scan_shift_damage_low]
    [$tie findITerm LO] connect $low
    set scan_data [$victim findITerm SCD]
    $scan_data disconnect
    $scan_data connect $low
    puts "scan_shift_netlist: chain $chain, SCD of flop $middle of [llength $flops] ([$victim getName]) tied low"
}

# MACRO STUBS
# The SRAMs take no part in a shift, so each macro master is written as an empty module with
# the pins of its LEF and its outputs tied low.
set macros [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$master getName] $master
    }
}
set stubs [open $::env(STUB_OUT) w]
puts $stubs "// Empty SRAM macro modules for the scan shift simulation, written by scripts/scan_shift_netlist.tcl."
dict for {name master} $macros {
    set widths [dict create]
    set directions [dict create]
    foreach mterm [signal_terms $master] {
        set pin [$mterm getName]
        set index -1
        regexp {^(.*)\[([0-9]+)\]$} $pin whole pin index
        if {![dict exists $widths $pin] || $index > [dict get $widths $pin]} {
            dict set widths $pin $index
        }
        dict set directions $pin [string tolower [$mterm getIoType]]
    }
    set ports {}
    set ties {}
    dict for {pin top} $widths {
        set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
        lappend ports "  [dict get $directions $pin] wire $range$pin"
        if {[dict get $directions $pin] eq "output"} {
            lappend ties "  assign $pin = '0;"
        }
    }
    puts $stubs "\nmodule $name (\n[join $ports ",\n"]\n);\n[join $ties "\n"]\nendmodule"
}
close $stubs

# NETLIST
# Taps, decaps and fill have no signal pins and are left out.
set removed {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[llength [signal_terms $master]] == 0} {
            lappend removed [$master getName]
        }
    }
}
write_verilog -remove_cells $removed $::env(NETLIST_OUT)
puts "scan_shift_netlist: [file tail $::env(NETLIST_DB)] written to $::env(NETLIST_OUT), [dict size $macros] macro stubs"
