# Fill, extraction and final views

set level $::env(LEVEL)
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
source $::env(PROJECT_ROOT)/flow/$level/backend.tcl

read_db $::env(STAGE_IN)
source $::env(PROJECT_ROOT)/flow/$level/corners.tcl
source $::env(PROJECT_ROOT)/flow/$level/tree_constraints.tcl

# Fill the rows
# The filler placer fills each threshold-voltage implant with its own flavour
# (DPL-0050 otherwise), so the level's list, named in the regular flavour, is
# repeated for each other flavour that the netlist uses.
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
set fillers $fill_cells
foreach flavour [dict keys $flavours] {
  foreach cell $fill_cells {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
puts "Fillers: $fillers"
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database, the netlist and the DEF for streaming
# extract_parasitics drops the router's patches (minimum-area and via-enclosure
# fixes), so everything that the GDS and sign-off read is written before it.
# The stage writes its database as 6_final.odb.partial and make renames it when
# the stage ends; the side files take the final name at once.
regsub {\.odb(\.partial)?$} $::env(STAGE_OUT) {} final
write_db $::env(STAGE_OUT)
write_verilog $final.v
write_def $final.def

# Extract with the kit's rules
# ASAP7 ships one set of extraction rules, so the slow and fast files hold the
# same parasitics.
source $::env(KIT_SET_RC)
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $final\_slow.spef
file copy -force $final\_slow.spef $final\_fast.spef
read_spef -corner slow $final\_slow.spef
read_spef -corner fast $final\_fast.spef

# Report timing on extracted parasitics
set report $::env(STAGE_REPORTS)/6_final_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -3 $report]
