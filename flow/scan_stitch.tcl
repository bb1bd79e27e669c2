set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS BY DOMAIN
# Chain k takes lane_clk{k}, chains 4 to 11 share core_clk. A chain never crosses a domain, so no
# lockup latch is needed.
set domains {
    lane_clk0 {0}
    lane_clk1 {1}
    lane_clk2 {2}
    lane_clk3 {3}
    core_clk {4 5 6 7 8 9 10 11}
}

proc scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set owner [dict create]
dict for {clock chains} $domains {
    set flops {}
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {![scan_flop $inst]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $owner $name]} {
            error "scan_stitch: $name is clocked by both [dict get $owner $name] and $clock"
        }
        dict set owner $name $clock
        lappend flops $inst
    }
    dict set domain_flops $clock $flops
}

set unowned {}
foreach inst [$block getInsts] {
    if {[scan_flop $inst] && ![dict exists $owner [$inst getName]]} {
        lappend unowned [$inst getName]
    }
}
if {[llength $unowned] > 0} {
    error "scan_stitch: [llength $unowned] scan flops in no clock domain, such as [lindex $unowned 0]"
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is stitched straight into its own second stage, so its output
# reaches no other flop and never a scan output. The pair moves as one unit in the ordering.
proc synchronizer {inst} {
    set module [$inst getModule]
    if {$module eq "NULL"} {
        return 0
    }
    return [regexp {^(sync_2ff|reset_sync)} [$module getName]]
}

# Loads of a net, looking through the buffers that placement repair put in
proc loads {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads $next]
            }
        } else {
            lappend found $load
        }
    }
    return $found
}

set second_stage [dict create]
foreach inst [$block getInsts] {
    if {![scan_flop $inst] || ![synchronizer $inst] || ![string match */stage1* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    set partner ""
    if {$net ne "NULL"} {
        foreach load [loads $net] {
            set other [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [scan_flop $other] && [$other getModule] eq [$inst getModule]} {
                set partner $other
            }
        }
    }
    if {$partner eq ""} {
        error "scan_stitch: no second stage found for [$inst getName]"
    }
    dict set second_stage [$inst getName] $partner
}
set paired [dict create]
dict for {first partner} $second_stage {
    dict set paired [$partner getName] 1
}

# ORDER BY LOCATION
# Each domain is cut into as many regions of equal flop count as it has chains, by halving
# along the longer side, and each region is walked in bands that alternate direction.
proc bisect {units count} {
    if {$count == 1} {
        return [list $units]
    }
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 1]
        lappend ys [lindex $unit 2]
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $units]
    set half [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $half / $count}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $half] \
        [bisect [lrange $sorted $cut end] [expr {$count - $half}]]]
}

proc serpentine {units dbu} {
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 1]
        lappend ys [lindex $unit 2]
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_low + $dbu) * ([tcl::mathfunc::max {*}$ys] - $y_low + $dbu)}]
    set band [expr {max(5.0 * $dbu, min(60.0 * $dbu, sqrt($area / [llength $units])))}]
    set keyed {}
    foreach unit $units {
        set row [expr {int(([lindex $unit 2] - $y_low) / $band)}]
        set along [expr {$row % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
        lappend keyed [list $row $along $unit]
    }
    # lsort is stable, so sorting along the band first and by band second keeps both orders
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc local_fanout {inst owner clock} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $outputs] == 0} {
        return 1
    }
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
        if {[catch {get_cells -of_objects $endpoint} cell] || $cell eq ""} {
            continue
        }
        set receiver [sta::sta_to_db_inst $cell]
        set name [$receiver getName]
        if {[dict exists $owner $name] && [dict get $owner $name] ne $clock} {
            return 0
        }
    }
    return 1
}

set chain_flops [dict create]
dict for {clock chains} $domains {
    set units {}
    foreach inst [dict get $domain_flops $clock] {
        set name [$inst getName]
        if {[dict exists $paired $name]} {
            continue
        }
        set members [list $inst]
        if {[dict exists $second_stage $name]} {
            lappend members [dict get $second_stage $name]
        }
        lassign [center $inst] x y
        lappend units [list $members $x $y]
    }
    foreach chain $chains region [bisect $units [llength $chains]] {
        set ordered [serpentine $region $dbu]

        # The last unit must be an ordinary flop whose own domain receives all it drives, so a
        # synchronizer or a crossing's source found there swaps places with the nearest such flop
        # before it. A crossing's source would carry its set_max_delay on to scan_out.
        for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
            set candidate [lindex $ordered $last 0 0]
            if {![synchronizer $candidate] && [local_fanout $candidate $owner $clock]} {
                break
            }
        }
        if {$last < 0} {
            error "scan_stitch: chain $chain holds synchronizer flops only"
        }
        set tail [lindex $ordered $last]
        set ordered [concat [lreplace $ordered $last $last] [list $tail]]

        set flops {}
        foreach unit $ordered {
            lappend flops {*}[lindex $unit 0]
        }
        dict set chain_flops $chain $flops
        dict set chain_clock $chain $clock
    }
}

# SCAN ENABLE
# scan_en has the func mode's full port budget to every SCE pin, lane flops included, whose
# tree is shorter than the core's that the budget counts from. Each chain therefore gets its own
# enable driver at the middle of its region, fed from the net behind the scan_en input buffer
# that the clock gates already load, and repair_design buffers the trunk and each region.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
    set buffer [[lindex $enable_loads 0] getInst]
    if {[[$buffer getMaster] getName] ne "" && [string match *buf* [[$buffer getMaster] getName]]} {
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set enable_net [$iterm getNet]
            }
        }
    }
}

# PORT BUFFERS
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set enable_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
proc port_buffer {block master name port_name} {
    set inst [odb::dbInst_create $block $master $name]
    set box [[$block findBTerm $port_name] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s %10s  %-50s %s" chain domain length wire_um first last]
dict for {chain flops} $chain_flops {

    # scan_in[i] feeds the first flop through a buffer at the port
    set input_net [[$block findBTerm scan_in\[$chain\]] getNet]
    set buffer [port_buffer $block $buffer_master scan_in_buffer$chain scan_in\[$chain\]]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block scan_in_buffered$chain]
    [$buffer findITerm X] connect $previous

    set wire 0
    set last_center ""
    set index 0
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $flops] / 2}]
    set driver [odb::dbInst_create $block $enable_master scan_enable_buffer$chain]
    $driver setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $enable_net
    set chain_enable [odb::dbNet_create $block scan_enable$chain]
    [$driver findITerm X] connect $chain_enable

    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $chain_enable
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain${chain}_$index]
            $output connect $previous
        }
        set here [center $inst]
        if {$last_center ne ""} {
            set wire [expr {$wire + abs([lindex $here 0] - [lindex $last_center 0]) + abs([lindex $here 1] - [lindex $last_center 1])}]
        }
        set last_center $here
        incr index
    }

    # The RTL ties scan_out low. The tie cell is taken off and the last flop drives the port
    # through a buffer beside it.
    set output_net [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    set buffer [port_buffer $block $buffer_master scan_out_buffer$chain scan_out\[$chain\]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output_net

    puts $report [format "%-6d %-10s %7d %10.0f  %-50s %s" $chain [dict get $chain_clock $chain] [llength $flops] \
        [expr {$wire / double($dbu)}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts "scan_stitch: chain $chain [dict get $chain_clock $chain] [llength $flops] flops"
}
close $report

# REPAIR AND LEGALIZE
# The new enable fanout and the long hops between regions need buffers before the tree is built.
global_connect
estimate_parasitics -placement
repair_design -match_cell_footprint -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
