# rse_bank views for the top

read_db $::env(TOP_IN)
suppress_message STA 1212

# Read one corner
# Each view is written in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output and hides hold misses.
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BANK_MACRO_LIB)

# Read the partition's constraints without a driver on its clock port
# They drive every input through a BUFx4, and the view would count that cell,
# loaded by the whole clock net, into every arc.
rename set_driving_cell set_driving_cell_as_read
proc set_driving_cell {args} {
  set ports [lsearch -all -inline -not -exact [lindex $args end] [get_ports clk]]
  if {[llength $ports]} {
    set_driving_cell_as_read {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(PROJECT_ROOT)/constraints/rse_bank/func.sdc
rename set_driving_cell {}
rename set_driving_cell_as_read set_driving_cell
source $::env(KIT_SET_RC)

# Take parasitics from the stage the database reached
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
# Build a trial clock tree when the database has none
# An unbuffered clock net of 5,800 sinks gives the view several nanoseconds of
# insertion, so a tree is built in this session for the view and not saved.
if {!$::env(ABSTRACT_CLOCK_TREE)} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -sink_clustering_enable -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Drop the partition's derates and source latency
# The top derates the block's arcs itself, so derates kept here would count twice.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

puts "writing $::env(ABSTRACT_CORNER) timing view of rse_bank"
write_timing_model -library_name rse_bank_$::env(ABSTRACT_CORNER) $::env(TOP_OUT)

if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
  puts "writing abstract of rse_bank"
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
