# Bank settings routing signals on M6

source $::env(PROJECT_ROOT)/flow/rse_bank/settings.tcl
set max_routing_layer M6
