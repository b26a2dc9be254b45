# ============================================================================
# eco_extract.tcl          Parasitics of a routed database, for an ECO
# ============================================================================

# The same extraction as the flow's final report, in a session of its own,
# since extraction drops the router's patches from the loaded database.
# Inputs: ECO_ODB. Output: ECO_SPEF. Used by the top's ECO and touch stages
# and by the partition's route repair.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(ECO_SPEF)
