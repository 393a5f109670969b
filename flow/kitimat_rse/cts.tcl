# kitimat_rse clock tree

source $::env(PROJECT_ROOT)/flow/kitimat_rse/settings.tcl
source $::env(PROJECT_ROOT)/flow/kitimat_rse/backend.tcl
source $::env(PROJECT_ROOT)/flow/common/macro_clocks.tcl
source $::env(PROJECT_ROOT)/flow/kitimat_rse/clock_split.tcl

read_db $::env(STAGE_IN)
source $::env(PROJECT_ROOT)/flow/kitimat_rse/corners.tcl
set_dont_use [get_lib_cells $dont_use_cells]
read_sdc $::env(PROJECT_ROOT)/constraints/kitimat_rse/func.sdc
source $::env(KIT_SET_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Take the register files and the partition clock gates off the tree
set detached [detach_macro_clocks [list $staging_master $descriptor_master] $register_file_clocks]
set gates {}
foreach inst [$block getInsts] {
  if {[string match $partition_gate_pattern [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend gates [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $gates] != $partition_count} {
  error "found [llength $gates] partition clock gates, expected $partition_count"
}

# Build the trees
set_wire_rc -clock -layer $clock_wire_layer
# With the builder's own clusters, 469 clock pins of run 13's tree had more
# than the 60 ps of slew that sign-off allows at the typical corner, behind
# BUFx12f leaves of ten sinks spread over the strip. Run 14's smaller clusters
# still left 420 pins over on placement estimates: the builder clusters only
# the leaves, and the upper levels of small gated trees (the descriptor pool's
# entries, the staging metadata, the schedulers' issue clocks) drive registers
# directly over 40 to 140 um, while the register files' pins slow the leaves
# that they hang on. The nets are split by location after the tree below.
set clock_cluster_diameter 20
set clock_cluster_size 10
# Leave out dummy loads, because the tree builder stopped on a missing master
# for its dummy inverter (CTS-0118).
# Only the port nets get a tree. Each clock gate and clone drives a cluster
# that its own drive holds within the slew limit, and the builder otherwise
# grew three buffers under every clone (6,700 in a trial on run 16).
set tree_nets [lmap port {clk pclk tck} {[[$block findBTerm $port] getNet] getName}]
clock_tree_synthesis -sink_clustering_enable -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_size $clock_cluster_size \
  -dont_use_dummy_load -clk_nets $tree_nets
attach_macro_clocks $detached $clock_leaf_pattern

# Buffer the long nets ahead of the tree roots
# The clock port lies on the west edge and the tree's root near the strip's
# middle, and that net reached 434 ps of slew after routing in run 12.
repair_clock_nets

# Split the clock nets whose register sinks are slow, and give each register
# file clock pin a buffer of its own
# On run 14's placement, a slew limit of 55 ps at the slow corner on placement
# estimates split 206 nets with 1,220 buffers, and left 4 clock pins over 60 ps
# at the typical corner (the partition clock pins, at up to 71 ps) against
# 420, with the same 930 hold cells after repair.
set clock_split_slew 55.0
set clock_split_side 20.0
set clock_split_buffer BUFx4_ASAP7_75t_L
split_clock_nets $clock_split_buffer $clock_split_slew $clock_split_side clock_split fakeregfile*

# Latest arrival at a pin over both corners, in ps
proc arrival_at {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set worst ""
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  if {$worst eq ""} {
    error "no clock arrival at $pin_name"
  }
  return [expr {$worst * 1e12}]
}

# Latest arrival at a pin at one corner, in ps
proc corner_arrival_at {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set worst ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} {
      continue
    }
    set arrival [$path arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  if {$worst eq ""} {
    error "no clock arrival at $pin_name at the $corner corner"
  }
  return [expr {$worst * 1e12}]
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![string match {*DF*} [get_property [$pin instance] ref_name]]} {
      continue
    }
    set total [expr {$total + [arrival_at [get_full_name $pin]]}]
    incr count
  }
  puts "$count registers on clk"
  return [expr {$total / $count}]
}

# Partition insertion from its slow view, in ps
# The view session writes the mean clock arrival at the partition's flops
# beside the view.
proc view_insertion {lib} {
  set file [open [file rootname $lib].insertion]
  set text [read $file]
  close $file
  if {![regexp -line {^clk ([0-9.]+)$} $text -> insertion]} {
    error "no insertion of clk beside $lib"
  }
  return $insertion
}

# Feed the partition clock gates by a trunk of their own
# The partition pins must arrive ahead of the top's registers by the
# partition's insertion, and the far partitions lie 400 um and more from the
# clock port. Two buffers at the port split the clock: one drives the tree,
# the other a trunk down the west edge and east along the gates' row, where
# each gate taps its nearest trunk buffer. The tree is then delayed at its
# driver until the latest partition pin leads the registers by the
# insertion, and the gates that lead by more are padded.
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 + int(2.0 * $dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $partition_trunk_buffer]
set pad_master [[ord::get_db] findMaster $partition_pad_buffer]

# Insert a buffer at a place, driven from a net, and move the given sinks onto it
proc trunk_buffer {master name x y source_net sinks} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name\_net]
  $net setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

proc input_of {net_name} {
  set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc partition_pin {gate_name} {
  return [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] \
    -filter "direction == input"] 0]]
}

# Size up the partition clock gates
# Each drives its partition pin through the crossbar band, where no buffer
# can stand, and the wrapper's ICGx1 took 180 ps to do it.
set gate_master [[ord::get_db] findMaster $partition_gate_master]
foreach gate $gates {
  [lindex $gate 0] swapMaster $gate_master
}

# Split the clock at the port
set tree_loads {}
foreach iterm [$port_net getITerms] {
  lappend tree_loads $iterm
}
set tree_net [trunk_buffer $trunk_master partition_tree_driver $port_x $port_y $port_net $tree_loads]

# Lay the trunk from the port to the farthest gate
set step [expr {int($partition_trunk_step * $dbu)}]
set row_y [tcl::mathfunc::max {*}[lmap gate $gates {lindex [[lindex $gate 0] getLocation] 1}]]
set far_x [tcl::mathfunc::max {*}[lmap gate $gates {lindex [[lindex $gate 0] getLocation] 0}]]
set drop [expr {$port_y - $row_y}]
set length [expr {$drop + $far_x - $port_x}]
set net [trunk_buffer $trunk_master partition_trunk_0 $port_x $port_y $port_net {}]
set taps [list [list [$net getName] $port_x $port_y]]
set count 1
for {set distance $step} {$distance < $length + $step / 2} {incr distance $step} {
  if {$distance <= $drop} {
    set x $port_x
    set y [expr {$port_y - $distance}]
  } else {
    set x [expr {$port_x + $distance - $drop}]
    set y $row_y
  }
  set net [trunk_buffer $trunk_master partition_trunk_$count $x $y $net {}]
  lappend taps [list [$net getName] $x $y]
  incr count
}
puts "partition clock trunk: $count buffers"

# Tap each gate at its nearest trunk buffer
foreach gate $gates {
  set inst [lindex $gate 0]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  foreach tap $taps {
    lassign $tap tap_net x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap_net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect [$block findNet $best]
  puts [format "%s taps %s, %.0f um away" [$inst getName] $best [expr {$best_distance / double($dbu)}]]
}

set_propagated_clock [all_clocks]
set partition_insertion [view_insertion $::env(BANK_VIEW_SLOW)]
proc latest_partition_pin {gates} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [tcl::mathfunc::max {*}[lmap gate $gates {arrival_at [partition_pin [[lindex $gate 0] getName]]}]]
}

# Report the trunk's arrivals
latest_partition_pin $gates
foreach tap $taps {
  set driver [[[$block findNet [lindex $tap 0]] getFirstOutput] getInst]
  puts [format "%s: %.1f ps" [$driver getName] [arrival_at [$driver getName]/Y]]
}
puts [format "tree driver: %.1f ps" [arrival_at partition_tree_driver/Y]]

# Delay the tree until the latest partition pin leads by the insertion
set pads 0
while {1} {
  set latest [latest_partition_pin $gates]
  set mean [mean_register_arrival]
  puts [format "tree delayed by %d pads: registers at %.1f ps, latest partition pin at %.1f ps, lead %.1f ps" \
    $pads $mean $latest [expr {$mean - $latest}]]
  if {$mean - $latest >= $partition_insertion - $partition_arrival_tolerance / 2 || $pads >= $partition_pad_limit} {
    break
  }
  set driver_input [input_of [$tree_net getName]]
  trunk_buffer $pad_master partition_tree_pad_$pads $port_x $port_y [$driver_input getNet] [list $driver_input]
  incr pads
}

# Pad the gates that lead by more than the insertion
set index 0
foreach gate $gates {
  set inst [lindex $gate 0]
  set name [$inst getName]
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] gate_x gate_y
  set pads 0
  while {1} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [arrival_at [partition_pin $name]]
    if {$mean - $arrival <= $partition_insertion + $partition_arrival_tolerance / 2 || $pads >= $partition_pad_limit} {
      break
    }
    trunk_buffer $pad_master partition_pad_${index}_$pads $gate_x $gate_y [$clock_pin getNet] [list $clock_pin]
    incr pads
  }
  puts [format "%s: %d pad buffers, partition pin at %.1f ps, %.1f ps ahead of the registers" \
    $name $pads $arrival [expr {$mean - $arrival}]]
  incr index
}

source $::env(PROJECT_ROOT)/flow/kitimat_rse/tree_constraints.tcl

# Legalize the clock buffers
# Only the one-site padding of placement holds here. With the density relief
# run again after the tree, a trial moved 10,802 cells by up to 22 um away from
# their leaves and needed 6,358 hold buffers, against 930 delay cells in run 15.
estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement

# Report the partition pins after the tree is legal
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set partition_insertion [view_insertion $::env(BANK_VIEW_SLOW)]
set registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match {*DF*} [get_property [$pin instance] ref_name]]} {
    lappend registers [get_full_name $pin]
  }
}
foreach corner {slow fast} {
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [corner_arrival_at $pin $corner]}]
  }
  set mean [expr {$total / [llength $registers]}]
  foreach gate $gates {
    set bank_pin [partition_pin [[lindex $gate 0] getName]]
    set lead [expr {$mean - [corner_arrival_at $bank_pin $corner]}]
    puts [format "%s %s: %.1f ps ahead of the top registers (mean %.1f ps)" $corner $bank_pin $lead $mean]
  }
}
puts [format "partition insertion: %.1f ps slow, %.1f ps fast" $partition_insertion \
  [view_insertion $::env(BANK_VIEW_FAST)]]

# Count hold misses by where they start and end
proc hold_kind {name} {
  if {[string first / $name] < 0} {
    return port
  } elseif {[string match u_bank* $name]} {
    return partition
  }
  return register
}
proc hold_summary {} {
  set counts {}
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_property $path endpoint]
    regsub {\[[0-9]+\]$} [get_property $end name] {} pin
    set kind "[hold_kind $start] to [hold_kind [get_full_name $end]] $pin"
    set slack [get_property $path slack]
    dict incr counts $kind
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  foreach kind [lsort [dict keys $counts]] {
    puts [format "hold misses, %s: %d, worst %.1f ps" $kind [dict get $counts $kind] [dict get $worst $kind]]
  }
}

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
hold_summary
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use [get_lib_cells $hold_delay_cells]
hold_summary
clear_clamp_nets
detailed_placement
check_placement -verbose

# Report the tree and slack
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

write_db $::env(STAGE_OUT)
