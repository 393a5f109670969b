# Detailed routing

set level $::env(LEVEL)
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
source $::env(PROJECT_ROOT)/flow/$level/backend.tcl

read_db $::env(STAGE_IN)
set drc_report $::env(STAGE_REPORTS)/5_2_route_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route
# Iterations stop after the seventh. The partition's route 8 came down to 13
# markers by then (11,915, 1,430, 924, 48, 15, 15, 13) and held 13 through four
# more iterations of about 8 minutes each, with no limit before the 64th.
# Markers left at the end are listed in the report below.
set end_iteration 7
detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1

# Repair antennas that the routed wires still break
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
  incr round
}

write_db $::env(STAGE_OUT)
