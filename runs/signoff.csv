name,figure,value
kitimat_rse,bench_flits_per_kcycle,1000
kitimat_rse,bench_same_line_flits_per_kcycle,1000
kitimat_rse,cell_area_um2,12865.7
kitimat_rse,core_area_um2,162369
kitimat_rse,die_area_um2,162475
kitimat_rse,excepted_endpoints,1744
kitimat_rse,exceptions,26
kitimat_rse,hold_slack_ns,0.00466
kitimat_rse,max_delays_ns,3.75
kitimat_rse,period_ns,1.25
kitimat_rse,power_mw,261.003
kitimat_rse,setup_slack_ns,0.011628
kitimat_rse,synth_cells,50846
kitimat_rse,timed_endpoints,90326
kitimat_rse,wire_length_um,1.77457e+06
rse_bank,bench_flits_per_kcycle,1000
rse_bank,bench_same_line_flits_per_kcycle,1000
rse_bank,cell_area_um2,5204.52
rse_bank,core_area_um2,20801.5
rse_bank,die_area_um2,20861.1
rse_bank,excepted_endpoints,0
rse_bank,exceptions,4
rse_bank,hold_slack_ns,0.004131
rse_bank,period_ns,1.25
rse_bank,power_mw,40.7112
rse_bank,setup_slack_ns,0.045881
rse_bank,synth_cells,29935
rse_bank,timed_endpoints,26038
rse_bank,wire_length_um,293887
