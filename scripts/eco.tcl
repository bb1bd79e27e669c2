# Timing and electrical ECO on the routed database, with the corners' extracted parasitics. New and
# resized cells are legalized with every other cell locked, and the design is routed again.
source $::env(SCRIPTS_DIR)/util.tcl
# The ECO times the typical corner as well as the flow's two: sign-off found scan shift paths short
# of hold at tt in run R11 (-0.047 ns) that neither flow corner showed.
set ::env(CORNERS) "slow typ fast"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
# Every SRAM input pin net keeps its dont_touch mark through the ECO's repair (flow/sram_drivers.tcl);
# the marks are set again here in case a stage before has lifted them.
set kept 0
foreach inst [$block getInsts] {
    if {[string match *sram_driver_* [$inst getName]]} {
        [[$inst findITerm X] getNet] setDoNotTouch 1
        incr kept
    }
}
puts "eco: dont_touch set on the pin nets of $kept SRAM pin drivers"
source $::env(PLATFORM_DIR)/setRC.tcl

# TIMING
# Function mode as sign-off times it, with scan_en held low. The port budgets count from the mean
# clock arrival, so the parasitics are read before the constraints, and again after their loads.
set ::env(SCAN_PORTS) held
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner typ $::env(ECO_SPEF_TYP)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner typ $::env(ECO_SPEF_TYP)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -format end

# ELECTRICAL REPAIR OF HELD NETS
# Held constant by case analysis, the nets of scan_en and scan_mode are skipped by repair_design,
# while sign-off still judges their slew and capacitance. On the trial ECO of R12's database the
# held constraints found no slew miss where the same constraints without the case analysis found 4
# on scan_en's nets (up to 1.55 ns at its clock gates' SCE pins, max-RC extraction). The case
# analysis is therefore lifted for each electrical repair, and set again for timing.
proc repair_design_all_nets {args} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# STARTING STATE
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
repair_design_all_nets -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose

# LEGALIZATION
# Only new and resized cells may move. Only the cells locked here are released again: the taps
# are locked by the flow, and released they were moved by the antenna repair's legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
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

# ROUTING
# Routing only the nets of new, resized or moved cells stopped on a pin without an access point
# beside a moved cell (DRT-1231), and a second attempt left 10,602 shorts. Every signal net is
# therefore routed again, from a fresh global route with the flow's own settings.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# The antenna diodes in the database were placed for the routes just destroyed. Kept, they stay on
# their nets while the repair below adds diodes for the new routes: in run R12 the net
# bank4/net13737 ended with 46 diodes from six rounds (11 of them from the flow's route stage), and
# its buf_4 drove 385 fF against 353 fF at sign-off. They are removed, and the new routes get their
# own. A diode on an SRAM pin net is removed with the net's dont_touch mark lifted for the moment
# (run R14's first ECO stopped on ODB-0372 at display1/sram_drive_addr0_2_15700).
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(ECO_DIODE_CELL)} {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                set net [$iterm getNet]
            }
        }
        set kept [expr {$net ne "NULL" && [$net isDoNotTouch]}]
        if {$kept} {
            $net setDoNotTouch 0
        }
        odb::dbInst_destroy $inst
        if {$kept} {
            $net setDoNotTouch 1
        }
        incr diodes
    }
}
puts "eco: $diodes antenna diodes of the old routes removed"
source $::env(PROJECT_DIR)/flow/global_route.tcl
global_route -congestion_iterations 30 -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ELECTRICAL REPAIR ON THE NEW ROUTES
# The repair above sized drivers for the old routes, and the fresh route and its antenna diodes
# change their loads. Slew and capacitance are repaired again on the global routes, once before the
# diodes and once after them, so that no diode lands on a net whose driver was too weak for it.
# The first round also splits wires longer than ECO_MAX_WIRE_LENGTH (Makefile), since a long
# single wire is what the antenna repair loads with diodes round after round: each of the three
# nets over the limits in run R12 was one buffer driving 500 to 760 um of wire to a pin with 24 to
# 46 diodes around it.
proc repair_on_routes {label parasitics {timing 0}} {
    # Wires are split only in the round that repairs timing afterwards: in the trial on R12's input,
    # the 345 buffers that the round after the diodes put on long wires, with no timing repair
    # after them, took two of the eight buffers on the worst path (setup -0.355 ns at ss).
    set wire_args {}
    if {$timing} {
        set wire_args [list -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)]
    }
    set block [ord::get_db_block]
    estimate_parasitics -$parasitics
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design_all_nets -slew_margin 20 -cap_margin 20 {*}$wire_args -match_cell_footprint -verbose
    if {$timing} {
        # The repair on the extracted parasitics above estimates every net that it changes from a
        # wire load model (EST-0027), which in run R11 read -0.072 ns where sign-off then read
        # -0.590. On the fresh global routes every net has an estimate, so setup and hold are
        # repaired again here, before the diodes, with the flow's margins.
        repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt
    estimate_parasitics -$parasitics
    report_check_types -max_slew -max_capacitance -violators -format end
}
repair_on_routes before_diodes global_routing 1
source $::env(PROJECT_DIR)/flow/antenna_repair.tcl
repair_antennas_on_kept_nets -iterations 5 -ratio_margin 30
# The antenna repair's jumpers and diodes leave the global-route parasitics inconsistent
# (EST-0104), so the second repair estimates from placement.
repair_on_routes after_diodes placement
check_placement -verbose

# The core_clk root and trunk nets' guides are held to met3 and met4 before every detailed route
# (flow/clock_guides.tcl): the global router leaves them on met1 and met2 in part, and the antenna
# repair below routes a net again when it adds a diode to it.
source $::env(PROJECT_DIR)/flow/clock_guides.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
hold_trunk_guides
detailed_route {*}$route_args
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
    repair_antennas_on_kept_nets
    hold_trunk_guides
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# What is left over slew and capacitance, for the record; sign-off's own extraction judges it.
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators -format end

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
puts "eco: wrote $::env(ECO_OUT)"

# EXTRACTED REPORT
# The placement estimate read 0.1 pF of wire on bank4/net13737 in run R12 where the max-RC
# extraction read 0.3 pF, so the routed wires are extracted as well (max-RC rules, read into every
# corner, so the fast and typical figures are pessimistic). extract_parasitics drops the detailed
# router's patches from the wires: in run R14 it ran before write_db, and sign-off found 2,150
# met3 minimum-area and 4 met1 spacing violations in the written database. It therefore runs only
# after the database is written, and nothing is written after it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set eco_spef [file rootname $::env(ECO_OUT)]_max.spef
write_spef $eco_spef
foreach corner {slow typ fast} {
    read_spef -corner $corner $eco_spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -format end

