# The held route of the trigger holdoff ECO, which its routing, repair and antenna stages share
# (eco/holdoff_route.tcl, eco/holdoff_repair.tcl, eco/holdoff_antennas.tcl).

# HELD ROUTE
# The detailed router moves kept wires beside the nets that it routes: in run R40, 1,197 kept nets
# whose pins the ECO did not change were routed again, most of them from the start, against about
# 1,700 that the ECO routed itself. The held route routes the nets without wires with every other
# signal net held as fixed special wires, in scratch sessions from DEF (eco/holdoff_hold.py,
# eco/holdoff_held_round.tcl): each round releases the held nets that the router's violations
# name, and the next starts from their wires before the route, until a round ends with no
# violation. The wires of every net that the rounds routed are
# then copied into the live database, net by net; no other net's wires change. The procedure
# returns the names of the nets whose wires it copied.
# HOLDOFF_HELD_PASSES lists each round's last pass of the detailed router.
proc holdoff_held_route {tag} {
    set block [ord::get_db_block]
    set dir $::env(RESULTS_DIR)/held_$tag
    file delete -force $dir
    file mkdir $dir
    write_db $dir/start.odb
    set openroad [list $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit]
    # HOLDOFF_HELD_PINS, where a stage sets it, names pins whose cells' nets are not held
    # (eco/holdoff_hold.py).
    set pins [expr {[info exists ::env(HOLDOFF_HELD_PINS)] ? [list $::env(HOLDOFF_HELD_PINS)] : {}}]
    exec {*}$openroad -python $::env(PROJECT_DIR)/eco/holdoff_hold.py $dir/start.odb $dir/start.def $dir/round0.def $dir/held.txt \
        {*}$pins >@ stdout 2>@ stderr
    set round 0
    set released 0
    set done 0
    set last 0
    foreach passes $::env(HOLDOFF_HELD_PASSES) {
        set ::env(HOLDOFF_ROUND_IN) $dir/round$round.def
        incr round
        set ::env(HOLDOFF_ROUND_OUT) $dir/round$round.def
        set ::env(HOLDOFF_ROUND_DRC) $dir/round$round.drc
        set ::env(HOLDOFF_ROUND_RELEASED) $dir/released$round.txt
        set ::env(HOLDOFF_ROUND_PASSES) $passes
        set ::env(HOLDOFF_ROUND_START) $dir/start.def
        set ::env(HOLDOFF_ROUND_RESTORE) [expr {$round > 1 ? "$dir/released[expr {$round - 1}].txt" : ""}]
        exec {*}$openroad $::env(PROJECT_DIR)/eco/holdoff_held_round.tcl >@ stdout 2>@ stderr
        set violations 0
        set listing [open $dir/round$round.drc]
        while {[gets $listing line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr violations
            }
        }
        close $listing
        set listing [open $dir/released$round.txt]
        set names [llength [lsearch -all -inline -not -exact [split [read $listing] \n] {}]]
        close $listing
        if {$violations == 0} {
            set done 1
            break
        }
        incr released $names
        puts "holdoff_held_route: $tag round $round, $violations violations after pass $passes, $names held nets released"
        # A round that leaves more than nine tenths of the last one's violations ends the rounds: in
        # run R41's first attempt some 400 violations between routed nets stayed through rounds 5
        # and 6 (28 passes) while they named 27 held nets in all, and a round after 82 more held
        # nets near them were released (within 0.5 um on their layer) left 409. In its repair
        # stage the violations grew from round to round (32, 53, 97) as each round's released
        # nets, back on their old wires, met further held nets.
        if {$round > 1 && $violations > 0.9 * $last} {
            break
        }
        set last $violations
    }
    file link -symbolic $dir/final.def round$round.def
    # SPLICE
    set scratch [odb::dbDatabase_create]
    odb::read_lef $scratch $::env(TECH_LEF)
    odb::read_lef $scratch $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        odb::read_lef $scratch $lef
    }
    set routed [[odb::read_def [$scratch getTech] $dir/round$round.def] getBlock]
    set tech [ord::get_db_tech]
    set copied {}
    foreach net [$routed getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set live [$block findNet [$net getName]]
        if {$live eq "NULL"} {
            error "holdoff_held_route: [$net getName] is not in the live database"
        }
        # A net without wires here was released by the last round; it keeps its wires from before
        # the route for the finishing route below. In run R41's repair stage, 35 such nets lost
        # their wires instead, and the finishing route, which routed them again from the start,
        # changed 222 nets' wires besides the 97 that the rounds had routed.
        if {[$net getWire] eq "NULL"} {
            continue
        }
        holdoff_copy_wire $net $live $tech $block
        lappend copied [$net getName]
    }
    odb::dbDatabase_destroy $scratch
    puts "holdoff_held_route: $tag: $round rounds, [llength $copied] nets' wires copied, $released of them released from the held nets"
    # FINISH
    # Violations that the rounds left are routed out by the detailed router on the live database,
    # with every net free, from the spliced wires: it works only where violations are, so it moves
    # few kept wires.
    if {!$done} {
        puts "holdoff_held_route: $tag: $violations violations left after round $round, routed out on the live database"
        set before [holdoff_wire_signatures $block]
        detailed_route -output_drc $dir/finish.drc -droute_end_iter 64 -verbose 1
        set left 0
        set listing [open $dir/finish.drc]
        while {[gets $listing line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr left
            }
        }
        close $listing
        if {$left > 0} {
            error "holdoff_held_route: $tag: $left violations left after the finishing route"
        }
        set moved 0
        dict for {name signature} [holdoff_wire_signatures $block] {
            if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
                if {[lsearch -exact $copied $name] < 0} {
                    lappend copied $name
                    incr moved
                }
            }
        }
        puts "holdoff_held_route: $tag: the finishing route changed the wires of $moved more nets"
    }
    return $copied
}

# A wire of another database's net copied into a live net: its decoder's opcodes encoded again,
# with layers, vias, pins and junctions looked up by name in the live database.
proc holdoff_copy_wire {source target tech block} {
    if {[$target getWire] ne "NULL"} {
        odb::dbWire_destroy [$target getWire]
    }
    if {[$source getWire] eq "NULL"} {
        return
    }
    set decoder [odb::new_dbWireDecoder]
    set encoder [odb::new_dbWireEncoder]
    odb::dbWireDecoder_begin $decoder [$source getWire]
    odb::dbWireEncoder_begin $encoder [odb::dbWire_create $target]
    set junctions [dict create]
    set rects {}
    while {1} {
        set op [odb::dbWireDecoder_next $decoder]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            odb::dbWireEncoder_newPath $encoder [$tech findLayer [[odb::dbWireDecoder_getLayer $decoder] getName]] \
                [odb::dbWireDecoder_getWireType $decoder]
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            odb::dbWireEncoder_newPath $encoder [dict get $junctions [odb::dbWireDecoder_getJunctionValue $decoder]] \
                [odb::dbWireDecoder_getWireType $decoder]
        } elseif {$op == $odb::dbWireDecoder_SHORT} {
            odb::dbWireEncoder_newPathShort $encoder [dict get $junctions [odb::dbWireDecoder_getJunctionValue $decoder]] \
                [$tech findLayer [[odb::dbWireDecoder_getLayer $decoder] getName]] [odb::dbWireDecoder_getWireType $decoder]
        } elseif {$op == $odb::dbWireDecoder_VWIRE} {
            odb::dbWireEncoder_newPathVirtualWire $encoder [dict get $junctions [odb::dbWireDecoder_getJunctionValue $decoder]] \
                [$tech findLayer [[odb::dbWireDecoder_getLayer $decoder] getName]] [odb::dbWireDecoder_getWireType $decoder]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lassign [odb::dbWireDecoder_getPoint $decoder] x y
            dict set junctions [odb::dbWireDecoder_getJunctionId $decoder] [odb::dbWireEncoder_addPoint $encoder $x $y]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [odb::dbWireDecoder_getPoint_ext $decoder] x y ext
            dict set junctions [odb::dbWireDecoder_getJunctionId $decoder] [odb::dbWireEncoder_addPoint $encoder $x $y $ext]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set name [[odb::dbWireDecoder_getTechVia $decoder] getName]
            set via [$tech findVia $name]
            if {$via eq "NULL"} {
                error "holdoff_copy_wire: no technology via $name"
            }
            dict set junctions [odb::dbWireDecoder_getJunctionId $decoder] [odb::dbWireEncoder_addTechVia $encoder $via]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set name [[odb::dbWireDecoder_getVia $decoder] getName]
            set via [$block findVia $name]
            if {$via eq "NULL"} {
                error "holdoff_copy_wire: no via $name in the live database"
            }
            dict set junctions [odb::dbWireDecoder_getJunctionId $decoder] [odb::dbWireEncoder_addVia $encoder $via]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            # The decoder returns a RECT's offsets through reference arguments, which Tcl cannot
            # pass; they are the opcode's own data word and the three that follow it.
            set id [odb::dbWireDecoder_getJunctionId $decoder]
            set offsets [lmap index [list $id [incr id] [incr id] [incr id]] {odb::dbWire_getData [$source getWire] $index}]
            odb::dbWireEncoder_addRect $encoder {*}$offsets
            lappend rects $offsets
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            set iterm [odb::dbWireDecoder_getITerm $decoder]
            set inst [$block findInst [[$iterm getInst] getName]]
            odb::dbWireEncoder_addITerm $encoder [$inst findITerm [[$iterm getMTerm] getName]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            odb::dbWireEncoder_addBTerm $encoder [$block findBTerm [[odb::dbWireDecoder_getBTerm $decoder] getName]]
        } else {
            error "holdoff_copy_wire: [$source getName]: opcode $op"
        }
    }
    odb::dbWireEncoder_end $encoder
    odb::delete_dbWireEncoder $encoder
    set want [lsort [lmap entry [holdoff_wire_boxes [$source getWire]] {lrange $entry 1 end}]]
    set have [lsort [lmap entry [holdoff_wire_boxes [$target getWire]] {lrange $entry 1 end}]]
    if {$want ne $have} {
        error "holdoff_copy_wire: [$target getName]: the copied wire's shapes differ from the source's"
    }
    set copied {}
    odb::dbWireDecoder_begin $decoder [$target getWire]
    while {[set op [odb::dbWireDecoder_next $decoder]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_RECT} {
            set id [odb::dbWireDecoder_getJunctionId $decoder]
            lappend copied [lmap index [list $id [incr id] [incr id] [incr id]] {odb::dbWire_getData [$target getWire] $index}]
        }
    }
    odb::delete_dbWireDecoder $decoder
    if {$copied ne $rects} {
        error "holdoff_copy_wire: [$target getName]: the copied wire's patches differ from the source's"
    }
}

# A wire's shapes from the path iterator: {junction layer xMin yMin xMax yMax} for each, the cut
# layer's name for a via.
proc holdoff_wire_boxes {wire} {
    set boxes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[odb::dbShape_isVia $box]} {
                set via [odb::dbShape_getTechVia $box]
                set layer [expr {$via ne "NULL" ? [$via getName] : [[odb::dbShape_getVia $box] getName]}]
            } else {
                set layer [[odb::dbShape_getTechLayer $box] getName]
            }
            lappend boxes [list [odb::dbWirePathShape_junction_id_get $shape] $layer \
                [odb::dbShape_xMin $box] [odb::dbShape_yMin $box] [odb::dbShape_xMax $box] [odb::dbShape_yMax $box]]
        }
    }
    odb::delete_dbWirePathShape $shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $paths
    return $boxes
}

# Each signal net's wire length and number of wire entries, for a count of the nets whose wires a
# route changed.
proc holdoff_wire_signatures {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set wire [$net getWire]
            dict set found [$net getName] [list [odb::dbWire_length $wire] [odb::dbWire_count $wire]]
        }
    }
    return $found
}
