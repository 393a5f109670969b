# Detailed routing

set level $::env(LEVEL)
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
source $::env(PROJECT_ROOT)/flow/$level/backend.tcl

read_db $::env(STAGE_IN)
set drc_report $::env(STAGE_REPORTS)/5_2_route_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1

# Repair antennas that the routed wires still break
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}

write_db $::env(STAGE_OUT)
