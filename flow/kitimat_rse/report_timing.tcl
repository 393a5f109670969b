# kitimat_rse placed timing

read_db $::env(TOP_IN)
source $::env(PROJECT_ROOT)/flow/kitimat_rse/views.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/kitimat_rse/func.sdc
source $::env(KIT_SET_RC)
estimate_parasitics -placement

# Report setup and hold in the functional mode
set report $::env(TOP_OUT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -3 $report]
