# PORT BUDGETS ON THE BUILT TREE
# The SDC counts port delays from the mean clock arrival, which exists only once the tree is
# built, so it is read again here before timing repair.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# TIMING REPAIR
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
    -match_cell_footprint -verbose

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] stage_figures.tcl]
