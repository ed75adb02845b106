# Walpole-ARQ extraction of a routed database, for an ECO round timed on it
source flow/common.tcl

read_libraries
read_db $::env(EXTRACT_ODB)

# Via resistance from the platform's RC, as the sign-off extraction sets it.
# This session writes no database, since extraction drops the router's
# patches.
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
