# kitimat_rse global routing

source $::env(PROJECT_ROOT)/flow/kitimat_rse/settings.tcl
source $::env(PROJECT_ROOT)/flow/kitimat_rse/backend.tcl

read_db $::env(STAGE_IN)

# Report the time of each step
set stage_start [clock seconds]
proc step_done {name} {
  puts [format "step %s done at %d s" $name [expr {[clock seconds] - $::stage_start}]]
}
source $::env(PROJECT_ROOT)/flow/kitimat_rse/corners.tcl
set_dont_use $dont_use_cells
source $::env(PROJECT_ROOT)/flow/kitimat_rse/tree_constraints.tcl
source $::env(KIT_SET_RC)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
step_done pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $::env(STAGE_REPORTS)/5_1_congestion.rpt -verbose
step_done global_route

# Report the worst hold paths on routed wire estimates before repair
estimate_parasitics -global_routing
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay min -format full_clock_expanded -digits 1

# Repair on routed wire estimates
repair_design -slew_margin $slew_margin -cap_margin 10
step_done repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
step_done repair_setup
repair_timing -hold -hold_margin $hold_margin -verbose
step_done repair_hold
clear_clamp_nets

# Route the changes
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/5_1_congestion_repaired.rpt
step_done incremental_route
check_placement -verbose

# Repair antennas ahead of detailed routing
repair_antennas -iterations 5
step_done repair_antennas
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT)
