# kitimat_rse global placement

source $::env(PROJECT_ROOT)/flow/kitimat_rse/settings.tcl

read_db $::env(TOP_IN)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place
# Timing-driven placement is left off, because its repair pass stopped on a
# buffer it had inserted itself (RSZ-2008). Repair follows in legalization.
global_placement -density $place_density -pad_left 1 -pad_right 1

write_db $::env(TOP_OUT)
