read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Taps, decaps and fill have supply pins only and no function, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

# UNCONNECTED INPUTS
# Until the chains are stitched before the clock tree, the SCD and SCE pins of the scan flops are
# unconnected, and a floating SCE makes every such flop capture X. With FOUR_STATE_TIE_SCAN=1 the
# floating SCE pins are tied low, as stitching leaves them in functional use, so that a placed
# database can be checked. Any other floating input stays floating.
set tie_scan [expr {[info exists ::env(FOUR_STATE_TIE_SCAN)] && $::env(FOUR_STATE_TIE_SCAN) eq "1"}]
set floating [dict create]
set tied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$tie_scan && $pin eq "SCE"} {
            if {$tied == 0} {
                set scan_tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] four_state_scan_tie]
                set scan_low [odb::dbNet_create $block four_state_scan_low]
                [$scan_tie findITerm LO] connect $scan_low
            }
            $iterm connect $scan_low
            incr tied
        } else {
            dict incr floating $pin
        }
    }
}
if {$tied > 0} {
    puts "four_state_reset: $tied unconnected SCE pins tied low"
}
dict for {pin count} $floating {
    puts "four_state_reset: $count unconnected $pin pins left floating"
}

# DAMAGED COPY
# With FOUR_STATE_DAMAGE set to an output port, the flop behind that port, found through any
# buffers and inverters, gets its RESET_B tied high, so the check must fail on that port.
if {[info exists ::env(FOUR_STATE_DAMAGE)] && $::env(FOUR_STATE_DAMAGE) ne ""} {
    set port [$block findBTerm $::env(FOUR_STATE_DAMAGE)]
    if {$port eq "NULL"} {
        error "four_state_reset: no port $::env(FOUR_STATE_DAMAGE)"
    }
    set net [$port getNet]
    set flop ""
    for {set depth 0} {$depth < 8 && $flop eq ""} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "four_state_reset: no driver on [$net getName]"
        }
        set master [[$driver getMaster] getName]
        if {[$driver findITerm RESET_B] ne "NULL"} {
            set flop $driver
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "four_state_reset: [$driver getName] ($master) drives $::env(FOUR_STATE_DAMAGE) and has no RESET_B"
        }
    }
    if {$flop eq ""} {
        error "four_state_reset: no flop with RESET_B found behind $::env(FOUR_STATE_DAMAGE)"
    }

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] four_state_damage_tie]
    set high [odb::dbNet_create $block four_state_damage_high]
    [$tie findITerm HI] connect $high
    set reset [$flop findITerm RESET_B]
    $reset disconnect
    $reset connect $high
    puts "four_state_reset: RESET_B of [$flop getName] ([[$flop getMaster] getName]) tied high"
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "four_state_reset: wrote $::env(NETLIST_OUT) from $::env(NETLIST_DB), [llength $physical] physical-only masters left out"
