# ANTENNAS
# The margin leaves room for the wires that detailed routing adds over the global routes.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_figures.tcl]
