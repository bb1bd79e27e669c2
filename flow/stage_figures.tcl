# STAGE FIGURES
# Slack over both corners, then the worst setup path at the slow corner and the worst hold path
# at the fast one.
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -digits 3
report_design_area
