# HOLD AFTER GLOBAL ROUTE
# Global-route parasitics and the antenna diodes left hold misses of up to 73 ps at the fast
# corner, so hold alone is repaired here, with margin for the diodes that follow, and the new
# buffers are routed incrementally.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

# ANTENNAS
# The margin leaves room for the wires that detailed routing adds over the global routes.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_figures.tcl]
