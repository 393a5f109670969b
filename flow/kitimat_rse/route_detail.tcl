# kitimat_rse detailed routing

source $::env(PROJECT_ROOT)/flow/kitimat_rse/settings.tcl
source $::env(PROJECT_ROOT)/flow/kitimat_rse/backend.tcl

# Route in two sessions with a checkpoint between them
# The stage takes hours, and a stopped session loses it. The first session
# routes the first iterations and writes its database beside a copy of the
# stage's input stamp. The second reads it and routes to the end, and a later
# run whose stamp is the same starts there. Run in one session, the second
# call on gcd kept the first call's end iteration and its state, and stalled
# at 8 markers to iteration 60, where a new session cleared them in iteration
# 3. The router's iteration 0 visits every region again and keeps the wires.
set checkpoint $::env(ROUTE_CHECKPOINT)
set stamp $::env(ROUTE_INPUTS)
proc file_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}
set valid [expr {[file exists $checkpoint] && [file exists $checkpoint.inputs]
  && [file_text $checkpoint.inputs] eq [file_text $stamp]}]
set drc_report $::env(STAGE_REPORTS)/5_2_route_drc.rpt

# Route the first iterations and write the checkpoint
# Run 14's first iteration alone took 47 minutes, and the partition's route 12
# left 1,001 of its 11,522 first markers after iteration 2.
set route_checkpoint_iteration 2
if {$::env(ROUTE_PHASE) eq "checkpoint"} {
  if {$valid} {
    puts "checkpoint $checkpoint matches the inputs"
    exit
  }
  file delete -force $checkpoint $checkpoint.inputs
  read_db $::env(STAGE_IN)
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_checkpoint_iteration
  write_db $checkpoint.partial
  file rename -force $checkpoint.partial $checkpoint
  file copy -force $stamp $checkpoint.inputs
  puts "checkpoint written after iteration $route_checkpoint_iteration"
  exit
}
if {!$valid} {
  error "no checkpoint of these inputs at $checkpoint"
}
puts "resuming detailed routing from $checkpoint"
read_db $checkpoint
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route until no marker is left
# The router ends early once an iteration leaves no marker, and otherwise at
# its own limit of 64 iterations.
detailed_route -output_drc $drc_report -verbose 1

# Repair antennas that the routed wires still break
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
  incr round
}

# Report the markers left
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[string match {*violation type:*} $line]} {
      incr markers
    }
  }
  close $file
}
puts "detailed routing: $markers markers left"

write_db $::env(STAGE_OUT)
