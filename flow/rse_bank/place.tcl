# rse_bank global placement

source $::env(PROJECT_ROOT)/flow/rse_bank/settings.tcl

read_db $::env(BANK_IN)
source $::env(PROJECT_ROOT)/flow/rse_bank/views.tcl
set_dont_use $dont_use_cells
read_sdc $::env(PROJECT_ROOT)/constraints/rse_bank/func.sdc
source $::env(KIT_SET_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Place
# The step limit is 1.0 instead of 1.05, because the port band region made the
# default diverge (GPL-0307).
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 -max_phi_coef 1.0

write_db $::env(BANK_OUT)
