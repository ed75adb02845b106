# Walpole-ARQ extraction of the routed database for the ECO
source flow/common.tcl

read_libraries
read_db $::env(DRT_DIR)/${design}_routed.odb

# Via resistance from the platform's RC, as the sign-off extraction sets it.
# This session writes no database, since extraction drops the router's
# patches.
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_DIR)/${design}_routed.spef
