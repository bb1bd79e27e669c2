# Extraction of the holdoff ECO's routed database for its repair stage (eco/holdoff_repair.tcl),
# written as SPEF. It runs in a session of its own: the extractor leaves the wires of the database
# that it read unfit for the detailed router (DRT-1010, non-orthogonal wires, in trial R38's first
# repair stage), so the repair reads the database afresh and the SPEF beside it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLDOFF_DROUTE_OUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HOLDOFF_REPAIR_SPEF)
