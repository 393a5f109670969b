# Detailed routing of the top, first pass
#
# The top's router does not converge at this floorplan: run 12's first
# iteration took 58 minutes on 12 threads and left 61,591 markers (M2 to M4
# spacing, end-of-line keep-out and shorts), and its second iteration had
# cleared 3,600 of them after 8 minutes. So this pass stops after the second
# iteration (-droute_end_iter counts from 0 and includes its last) and writes
# the database, with every marker listed in the report below, so that the
# ECO, the finishing stage, the GDS and sign-off can run and measure
# everything else on a routed top. The partition keeps the common script.

set level $::env(LEVEL)
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
source $::env(PROJECT_ROOT)/flow/$level/backend.tcl

read_db $::env(STAGE_IN)
set drc_report $::env(STAGE_REPORTS)/5_2_route_drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set end_iteration 1
detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1

# One round of antenna repair, rerouted in one iteration
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
}

write_db $::env(STAGE_OUT)
