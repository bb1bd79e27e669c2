# CORE CLOCK TAP BALANCE
# Each tap net of the core trunk has its own local tree, and the trees differ in depth with their
# tiles' loads. The latest sink of every tap net is brought to the latest of all by a chain of
# clkbuf_16 at the feed buffer, so that the skew that is left is the largest spread inside one
# local tree. Arrivals are the slow corner's, with placement parasitics.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
if {![info exists ::core_clk_tap_nets] || [llength $::core_clk_tap_nets] == 0} {
    error "clock_balance: no core_clk tap nets, flow/clock_trunk.tcl must run first"
}

# Tap net above a clock pin, found by walking up through buffers and gates
proc tap_of {iterm} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[lsearch -exact $::core_clk_tap_nets [$net getName]] >= 0} {
            return [$net getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc tap_latest {} {
    set latest [dict create]
    set pins [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered]
    set pins [concat $pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "lib_pin_name =~ clk*"]]
    foreach pin $pins {
        set tap [tap_of [sta::sta_to_db_pin $pin]]
        if {$tap eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $latest $tap] || $arrival > [dict get $latest $tap]} {
            dict set latest $tap $arrival
        }
    }
    return $latest
}

# One clkbuf_16 on a short net adds about 0.21 ns at the slow corner. Counts are rounded down
# against the first pass's target, so that no tap overtakes the latest one, and a second pass
# takes up only what the first one left under that same target.
set stage 0.21
set added 0
set target ""
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set latest [tap_latest]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $latest]]
    }
    dict for {tap arrival} $latest {
        set count [expr {int(($target - $arrival) / $stage)}]
        if {$count <= 0} {
            continue
        }
        set net [$block findNet $tap]
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set feed $candidate
            }
        }
        set feed_inst [$feed getInst]
        set location [$feed_inst getLocation]
        # The feed keeps its place and drives the first delay buffer, and the last one takes the
        # tap net.
        for {set index 1} {$index <= $count} {incr index} {
            set name "[$feed_inst getName]_delay${pass}_$index"
            set inner [odb::dbNet_create $block ${name}_in]
            $inner setSigType CLOCK
            set driver_net [$feed getNet]
            $feed disconnect
            $feed connect $inner
            set buffer [odb::dbInst_create $block $buffer_master $name]
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $driver_net
            $buffer setLocation [lindex $location 0] [lindex $location 1]
            $buffer setPlacementStatus PLACED
            incr added
        }
        puts [format "clock_balance: pass %d %-40s latest %.3f ns, %d delay buffers" $pass $tap $arrival $count]
    }
    puts [format "clock_balance: pass %d towards %.3f ns at the slow corner" $pass $target]
}

# LEAF DRIVERS
# Inside a tap the leaf drivers still differ (a gate copy with one register against one with ten,
# a short branch against a long one). Every leaf driver whose registers come in over 0.15 ns before
# the latest gets clock delay cells ahead of its input, chosen from their slow-corner delay into
# one load (about 0.2, 0.4, 0.5 and 0.85 ns) and never more than the gap.
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.85
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.52
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.38
    sky130_fd_sc_hd__clkbuf_2 0.20
}
estimate_parasitics -placement
set leaf_latest [dict create]
set pins [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered]
set pins [concat $pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"] -filter "lib_pin_name =~ clk*"]]
set target 0.0
foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set target [expr {max($target, $arrival)}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [[$candidate getInst] getName]
            if {![dict exists $leaf_latest $driver] || $arrival > [dict get $leaf_latest $driver]} {
                dict set leaf_latest $driver $arrival
            }
        }
    }
}
set padded 0
dict for {driver arrival} $leaf_latest {
    set remaining [expr {$target - $arrival}]
    set inst [$block findInst $driver]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    set index 0
    while {$remaining >= 0.15} {
        set chosen ""
        foreach {cell delay} $delay_cells {
            if {$delay <= $remaining} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            break
        }
        set remaining [expr {$remaining - [dict get $delay_cells $chosen]}]
        set name "${driver}_skew[incr index]"
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] $name]
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        set feed_net [$input getNet]
        $input disconnect
        [$cell findITerm A] connect $feed_net
        [$cell findITerm X] connect $net
        $input connect $net
        set location [$inst getLocation]
        $cell setLocation [lindex $location 0] [lindex $location 1]
        $cell setPlacementStatus PLACED
        incr added
    }
    if {$index > 0} {
        incr padded
    }
}
puts [format "clock_balance: %d of %d leaf drivers delayed towards %.3f ns" $padded [dict size $leaf_latest] $target]

global_connect
estimate_parasitics -placement
puts "clock_balance: $added delay buffers and cells added"
