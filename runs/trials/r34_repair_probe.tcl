# Probe of trial R34 (record of runs R32 and R33): R33's routed holdoff database with the sign-off's
# extracted parasitics, repaired with every net that the ECO did not route held dont_touch; no
# route follows. Run through the flow's run target in the holdoff variant (ORFS make ... run
# RUN_SCRIPT=this file); the paths below are those of R33's build folder and sign-off folder on the
# machine that ran it, set here as variables.
source $::env(SCRIPTS_DIR)/util.tcl
set ::env(CORNERS) "slow typ fast"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_FLOW)/results/sky130hd/shelf_acq/holdoff/5_route.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(SCAN_PORTS) held
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set S $::env(PROBE_SPEF_DIR)
read_spef -corner slow $S/ss_100C_1v60.spef
read_spef -corner typ $S/tt_025C_1v80.spef
read_spef -corner fast $S/ff_n40C_1v95.spef
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators -format end > $::env(PROBE_OUT)/pr_before.txt
set f [open $::env(PROBE_FLOW)/reports/sky130hd/shelf_acq/holdoff/routed_nets.txt]
set touched [dict create]
foreach n [split [string trim [read $f]] "\n"] { dict set touched $n 1 }
close $f
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} { $net setDoNotTouch 1; incr held }
}
puts "PR: held $held, free [dict size $touched]"
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.10 -match_cell_footprint -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -format end > $::env(PROBE_OUT)/pr_after.txt
