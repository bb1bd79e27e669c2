# Extraction of the holdoff ECO's routed database for its repair stage (eco/holdoff_repair.tcl),
# written as SPEF, for one corner: HOLDOFF_EXTRACT_RULES names the kit's OpenRCX rules for it (max
# for ss, nom for tt, min for ff). It runs in a session of its own: the extractor leaves the wires
# of the database that it read unfit for the detailed router (DRT-1010, non-orthogonal wires, in
# trial R38's first repair stage), so the repair reads the database afresh and the SPEF files
# beside it. Until trial R39 the flow's own rules served all three corners, and on R39's finished
# database they read +0.389 ns of setup at ss where sign-off read -0.088 ns (the same path,
# segment_ctrl/trigger_sampled to entry[14]'s clock gate); sign-off's extraction at ss held 1.06
# times their capacitance in sum.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLDOFF_DROUTE_OUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HOLDOFF_EXTRACT_RULES)
write_spef $::env(HOLDOFF_EXTRACT_SPEF)
