# Global route of a placed or clock-tree database, to judge a floorplan or placement change before
# the full flow. The layer settings are the flow's own. Congestion is allowed so that the run ends
# with its overflow and a marker for each congested routing cell.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(PROJECT_DIR) flow global_route.tcl]

pin_access
set origin {}
if {[info exists ::env(TRIAL_ORIGIN)] && $::env(TRIAL_ORIGIN) ne ""} {
    set origin [list -grid_origin $::env(TRIAL_ORIGIN)]
}
global_route {*}$origin -congestion_iterations $::env(TRIAL_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $::env(TRIAL_REPORT)
