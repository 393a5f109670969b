# Extraction of the routed database

set level $::env(LEVEL)
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl

# Extract with the kit's rules
# The database is not written back, because extract_parasitics drops the
# router's patches.
read_db $::env(STAGE_IN)
source $::env(PROJECT_ROOT)/flow/$level/corners.tcl
source $::env(KIT_SET_RC)
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
