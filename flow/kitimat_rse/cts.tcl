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

# Latest arrival at a pin at each corner, in ps
proc corner_arrivals {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest {}
  while {[$paths has_next]} {
    set path [$paths next]
    set corner [lindex [$path tag] 1]
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $latest $corner] || $arrival > [dict get $latest $corner]} {
      dict set latest $corner $arrival
    }
  }
  $paths finish
  foreach corner {slow fast} {
    if {![dict exists $latest $corner]} {
      error "no clock arrival at $pin_name at the $corner corner"
    }
  }
  return [list [dict get $latest slow] [dict get $latest fast]]
}

# Mean arrival at the given register clock pins at each corner, in ps
proc register_means {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    lassign [corner_arrivals $pin] pin_slow pin_fast
    set slow [expr {$slow + $pin_slow}]
    set fast [expr {$fast + $pin_fast}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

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

# Partition insertion from its view, in ps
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

# Find the port registers
# Sign-off holds the registers on port paths within 62.5 ps of their mean
# arrival at every corner, and read 83 ps on run 14. They are found here and
# their spread is reported after the tree.
proc port_registers {inputs outputs} {
  set block [ord::get_db_block]
  set clocked {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set clocked [get_full_name [$pin instance]] 1
  }
  set found {}

  # Walk forward from the inputs to the first registers
  set seen {}
  set queue [lmap port $inputs {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {![string match ICG* [$master getName]] && [dict exists $clocked [string map {\\ {}} [$inst getName]]]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }

  # Walk back from the outputs to the last registers
  set seen {}
  set queue [lmap port $outputs {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      if {![string match ICG* [$master getName]] && [dict exists $clocked [string map {\\ {}} [$inst getName]]]} {
        dict set found [$inst getName] 1
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
  return [lsort [dict keys $found]]
}

# Arrivals of the port registers at both corners, their means and the worst
# distance from the mean
proc port_spread {names} {
  set arrivals {}
  set slow_total 0.0
  set fast_total 0.0
  foreach name $names {
    lassign [corner_arrivals $name/CLK] slow fast
    dict set arrivals $name [list $slow $fast]
    set slow_total [expr {$slow_total + $slow}]
    set fast_total [expr {$fast_total + $fast}]
  }
  set mean [list [expr {$slow_total / [llength $names]}] [expr {$fast_total / [llength $names]}]]
  set low {0.0 0.0}
  set high {0.0 0.0}
  dict for {name arrival} $arrivals {
    foreach corner {0 1} {
      set offset [expr {[lindex $arrival $corner] - [lindex $mean $corner]}]
      lset low $corner [expr {min([lindex $low $corner], $offset)}]
      lset high $corner [expr {max([lindex $high $corner], $offset)}]
    }
  }
  return [list $arrivals $mean $low $high]
}

proc report_port_spread {names} {
  global registers
  lassign [port_spread $names] arrivals mean low high
  set all [register_means $registers]
  foreach corner {slow fast} index {0 1} {
    puts [format "port registers %s: %d at %.1f ps (all registers %.1f ps), %.1f to %+.1f ps of their mean" \
      $corner [llength $names] [lindex $mean $index] [lindex $all $index] [lindex $low $index] [lindex $high $index]]
  }
}

set registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match {*DF*} [get_property [$pin instance] ref_name]]} {
    lappend registers [get_full_name $pin]
  }
}

set port_inputs {}
set port_outputs {}
foreach port [get_ports {in_valid in_tile[*] in_coord[*] in_data[*] eg_ready pm_off_req}] {
  lappend port_inputs [get_full_name $port]
}
foreach port [get_ports {in_ready eg_valid eg_tile[*] eg_addr[*] eg_data[*] tile_done tile_done_id[*] pm_off_ack pm_idle}] {
  lappend port_outputs [get_full_name $port]
}
# Scan chains 13 and 14 shift on pclk and tck
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ni {scan_in[13] scan_in[14]}} {
    lappend port_inputs [get_full_name $port]
  }
}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ni {scan_out[13] scan_out[14]}} {
    lappend port_outputs [get_full_name $port]
  }
}
set port_names [port_registers $port_inputs $port_outputs]
puts "[llength $port_names] registers on core clock ports"

# Balance on nominal arrivals
# The partition's views are written without derates, and compared with leads
# under the constraints' late derate of 1.05, run 17's partition flops came 13
# to 17 ps late at FF. The constraints are read again after the reports.
unset_timing_derate

# Feed the partition clock gates by a trunk of their own
# The partition pins must lead the top's registers by the partition's
# insertion at both corners. ASAP7 has one RC set, so wire delay is the same
# at both corners while cell delay grows about 1.6 times from FF to SS, and a
# trunk stage of 90 um is wire for 15 of its 54 ps at SS. On run 16's trunk,
# which tapped each gate at its nearest buffer, the far partition had four
# more stages than the near one and its pin stayed 35 ps later at FF after
# the near one had been padded to match at SS. The trunk now runs from the
# port to the middle of the gates' row, where it feeds the tree's driver and
# two equal branches, one for each pair of gates. The registers and the
# partition pins then share the wire up to the middle, and every pin has the
# same wire and buffers behind it.
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 + int(2.0 * $dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $partition_trunk_buffer]
set step [expr {int($partition_trunk_step * $dbu)}]

# Lay buffers evenly from one place to another, upright first, the last one
# at the end, and return the net of the last one
proc lay_line {master prefix x0 y0 x1 y1 source_net step} {
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  set dy [expr {$y1 >= $y0 ? 1 : -1}]
  set dx [expr {$x1 >= $x0 ? 1 : -1}]
  set net $source_net
  for {set k 1} {$k <= $stages} {incr k} {
    set distance [expr {$length * $k / $stages}]
    if {$distance <= $rise} {
      set x $x0
      set y [expr {$y0 + $dy * $distance}]
    } else {
      set x [expr {$x0 + $dx * ($distance - $rise)}]
      set y $y1
    }
    set net [trunk_buffer $master ${prefix}_$k $x $y $net {}]
  }
  return $net
}

proc partition_pin {gate_name} {
  return [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] \
    -filter "direction == input"] 0]]
}

proc gate_x {gate} {
  return [lindex [[lindex $gate 0] getLocation] 0]
}

# Split the gates, sorted by place, into two halves and the middle of each
proc halves {gates} {
  set sorted [lsort -integer -command {apply {{a b} {expr {[gate_x $a] - [gate_x $b]}}}} $gates]
  set half [expr {[llength $sorted] / 2}]
  set result {}
  foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
    set xs [lmap gate $part {gate_x $gate}]
    lappend result $part [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  }
  return $result
}

# Feed gates from a net at a place by equal branches along the row
proc feed_gates {gates source_net x row_y master step prefix} {
  set block [ord::get_db_block]
  if {[llength $gates] == 1} {
    set inst [lindex $gates 0 0]
    [$inst findITerm CLK] connect $source_net
    puts [format "%s on %s, %.0f um from the branch" [$inst getName] [$source_net getName] \
      [expr {abs([gate_x [lindex $gates 0]] - $x) / double([$block getDbUnitsPerMicron])}]]
    return
  }
  set side 0
  foreach {part middle} [halves $gates] {
    if {[llength $part] == 1} {
      feed_gates $part $source_net $x $row_y $master $step ${prefix}_$side
    } else {
      set net [lay_line $master ${prefix}_$side $x $row_y $middle $row_y $source_net $step]
      feed_gates $part $net $middle $row_y $master $step ${prefix}_$side
    }
    incr side
  }
}

# Size up the partition clock gates
# Each drives its partition pin through the crossbar band, where no buffer
# can stand, and the wrapper's ICGx1 took 180 ps to do it.
set gate_master [[ord::get_db] findMaster $partition_gate_master]
foreach gate $gates {
  [lindex $gate 0] swapMaster $gate_master
}

# Lay the trunk from the port to the middle of the gates' row
set row_y [tcl::mathfunc::max {*}[lmap gate $gates {lindex [[lindex $gate 0] getLocation] 1}]]
lassign [halves $gates] left left_x right right_x
set middle_x [expr {($left_x + $right_x) / 2}]
set tree_loads {}
foreach iterm [$port_net getITerms] {
  lappend tree_loads $iterm
}
set net [trunk_buffer $trunk_master partition_trunk_0 $port_x $port_y $port_net {}]
set middle_net [lay_line $trunk_master partition_trunk $port_x $port_y $middle_x $row_y $net $step]

# Drive the tree from the middle and branch to the gates
set tree_net [trunk_buffer $trunk_master partition_tree_driver $middle_x $row_y $middle_net $tree_loads]
feed_gates $gates $middle_net $middle_x $row_y $trunk_master $step partition_branch
set trunk_count 0
foreach inst [$block getInsts] {
  if {[string match partition_trunk_* [$inst getName]] || [string match partition_branch_* [$inst getName]]} {
    incr trunk_count
  }
}
puts "partition clock trunk and branches: $trunk_count buffers"

# Move the tree's delay buffers beside the buffers that they feed
# The builder placed them on the way from the clock port to the tree's root,
# which the trunk now drives from the middle of the strip. Left there in run
# 17, the delay buffer ahead of the register tree stood 120 um west of both its
# driver and its load, and its detour took 116 ps at FF on global-route
# estimates, which set hold misses of -118 ps against the gates' tree.
proc first_load {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      if {[string match delaybuf_* [$load getName]]} {
        return [first_load $load]
      }
      return $load
    }
  }
  error "[$inst getName] drives nothing"
}
set moved 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    $inst setLocation {*}[[first_load $inst] getLocation]
    incr moved
  }
}
puts "tree delay buffers moved to their loads: $moved"

# Buffer the long nets ahead of the tree roots
# The port net reached 434 ps of slew after routing in run 12, before the
# trunk fed the tree from the middle of the strip.
update_timing
repair_clock_nets


set_propagated_clock [all_clocks]
set slow_insertion [view_insertion $::env(BANK_VIEW_SLOW)]
set fast_insertion [view_insertion $::env(BANK_VIEW_FAST)]

# Lead of each partition pin over the mean at both corners, less its insertion
proc lead_errors {gates mean} {
  global slow_insertion fast_insertion
  set errors {}
  foreach gate $gates {
    lassign [corner_arrivals [partition_pin [[lindex $gate 0] getName]]] slow fast
    lappend errors [list [expr {[lindex $mean 0] - $slow - $slow_insertion}] \
      [expr {[lindex $mean 1] - $fast - $fast_insertion}]]
  }
  return $errors
}

# Report the trunk's arrivals
update_timing
foreach inst [$block getInsts] {
  if {[string match partition_trunk_* [$inst getName]] || [string match partition_branch_* [$inst getName]]} {
    puts [format "%s: %.1f / %.1f ps" [$inst getName] {*}[corner_arrivals [$inst getName]/Y]]
  }
}
puts [format "tree driver: %.1f / %.1f ps" {*}[corner_arrivals partition_tree_driver/Y]]

# Measure each pad cell ahead of the tree's driver, at both corners
# A pad is chosen by the ratio of its delay at SS to that at FF, which runs
# from 1.5 in SLVT to 2.1 in RVT, so that the two corners can be met at once.
set partition_pad_cells {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
}
set probe_register [lindex $registers 0]
set before [corner_arrivals $probe_register]
set pad_delays {}
foreach cell $partition_pad_cells {
  set driver_input [input_of [$tree_net getName]]
  set source [$driver_input getNet]
  set pad_net [trunk_buffer [[ord::get_db] findMaster $cell] partition_pad_probe $middle_x $row_y $source [list $driver_input]]
  update_timing
  lassign [corner_arrivals $probe_register] slow fast
  dict set pad_delays $cell [list [expr {$slow - [lindex $before 0]}] [expr {$fast - [lindex $before 1]}]]
  $driver_input disconnect
  $driver_input connect $source
  odb::dbInst_destroy [$block findInst partition_pad_probe]
  odb::dbNet_destroy $pad_net
  puts [format "pad %s: %.1f ps at SS, %.1f ps at FF" $cell {*}[dict get $pad_delays $cell]]
}

# Pick the pad whose delays come nearest to a need at both corners
proc nearest_pad {need_slow need_fast} {
  global pad_delays
  set best ""
  dict for {cell delay} $pad_delays {
    lassign $delay slow fast
    set miss [expr {max(abs($need_slow - $slow), abs($need_fast - $fast))}]
    if {$best eq "" || $miss < $best_miss} {
      set best $cell
      set best_miss $miss
    }
  }
  return $best
}

# Delay the tree until every partition pin leads by its insertion at both corners
set pads 0
while {1} {
  update_timing
  set mean [register_means $registers]
  set errors [lead_errors $gates $mean]
  set need_slow [expr {max(0.0, -[tcl::mathfunc::min {*}[lmap error $errors {lindex $error 0}]])}]
  set need_fast [expr {max(0.0, -[tcl::mathfunc::min {*}[lmap error $errors {lindex $error 1}]])}]
  puts [format "tree delayed by %d pads: registers at %.1f / %.1f ps, leads short by up to %.1f / %.1f ps" \
    $pads {*}$mean $need_slow $need_fast]
  if {max($need_slow, $need_fast) <= $partition_arrival_tolerance / 4 || $pads >= $partition_pad_limit} {
    break
  }
  set cell [nearest_pad $need_slow $need_fast]
  set driver_input [input_of [$tree_net getName]]
  trunk_buffer [[ord::get_db] findMaster $cell] partition_tree_pad_$pads $middle_x $row_y \
    [$driver_input getNet] [list $driver_input]
  incr pads
}

# Pad each gate until its pin leads by the insertion at both corners
# Each pad goes right ahead of the gate. Every cell is tried at all the gates
# that still lead by too much at once, since the pins do not load each other,
# and each gate keeps the cell that leaves it the smaller miss over the two
# corners.
set active {}
set errors [lead_errors $gates $mean]
foreach gate $gates error $errors {
  dict set pad_counts [[lindex $gate 0] getName] 0
  dict set misses [[lindex $gate 0] getName] [expr {max(abs([lindex $error 0]), abs([lindex $error 1]))}]
  if {max([lindex $error 0], [lindex $error 1]) > $partition_arrival_tolerance / 4} {
    lappend active $gate
  }
}
for {set round 0} {[llength $active] && $round < $partition_pad_limit} {incr round} {
  set best {}
  dict for {cell delay} $pad_delays {
    set trials {}
    foreach gate $active {
      set inst [lindex $gate 0]
      set clock_pin [$inst findITerm CLK]
      set source [$clock_pin getNet]
      lassign [$inst getLocation] gate_x gate_y
      set pad_net [trunk_buffer [[ord::get_db] findMaster $cell] partition_pad_trial_[llength $trials] \
        $gate_x $gate_y $source [list $clock_pin]]
      lappend trials [list $clock_pin $source $pad_net]
    }
    update_timing
    foreach gate $active error [lead_errors $active $mean] trial $trials {
      set name [[lindex $gate 0] getName]
      set miss [expr {max(abs([lindex $error 0]), abs([lindex $error 1]))}]
      if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 1]} {
        dict set best $name [list $cell $miss $error]
      }
      lassign $trial clock_pin source pad_net
      set pad [[$pad_net getFirstOutput] getInst]
      $clock_pin disconnect
      $clock_pin connect $source
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
    }
  }
  set still {}
  set index 0
  foreach gate $gates {
    set inst [lindex $gate 0]
    set name [$inst getName]
    if {$gate in $active} {
      lassign [dict get $best $name] cell miss error
      if {$miss < [dict get $misses $name]} {
        set clock_pin [$inst findITerm CLK]
        lassign [$inst getLocation] gate_x gate_y
        trunk_buffer [[ord::get_db] findMaster $cell] partition_pad_${index}_[dict get $pad_counts $name] \
          $gate_x $gate_y [$clock_pin getNet] [list $clock_pin]
        dict incr pad_counts $name
        dict set misses $name $miss
        puts [format "%s: pad %d is %s, lead off by %.1f / %.1f ps" $name [dict get $pad_counts $name] $cell {*}$error]
        if {max([lindex $error 0], [lindex $error 1]) > $partition_arrival_tolerance / 4} {
          lappend still $gate
        }
      }
    }
    incr index
  }
  set active $still
}
update_timing
foreach gate $gates error [lead_errors $gates $mean] {
  set name [[lindex $gate 0] getName]
  puts [format "%s: %d pad buffers, lead off its insertion by %.1f ps at SS and %.1f ps at FF" \
    $name [dict get $pad_counts $name] {*}$error]
}

# Trim the tree's delay to the pins that came out late
# The first pad at a gate takes 50 to 100 ps at SS, so a gate can end up
# late, and the four come out late by about the same amount. A pad ahead of
# the tree's driver then takes it up, when one of the pads leaves a smaller miss.
for {set trim 0} {1} {incr trim} {
  update_timing
  set mean [register_means $registers]
  set errors [lead_errors $gates $mean]
  set best ""
  set best_miss [tcl::mathfunc::max {*}[lmap error $errors {expr {max(abs([lindex $error 0]), abs([lindex $error 1]))}}]]
  dict for {cell delay} $pad_delays {
    set miss 0.0
    foreach error $errors {
      set miss [expr {max($miss, abs([lindex $error 0] + [lindex $delay 0]), abs([lindex $error 1] + [lindex $delay 1]))}]
    }
    if {$miss < $best_miss} {
      set best $cell
      set best_miss $miss
    }
  }
  if {$best eq "" || $trim >= 2} {
    break
  }
  set driver_input [input_of [$tree_net getName]]
  trunk_buffer [[ord::get_db] findMaster $best] partition_tree_trim_$trim $middle_x $row_y \
    [$driver_input getNet] [list $driver_input]
  puts [format "tree trimmed by %s, for a miss of %.1f ps" $best $best_miss]
}
foreach gate $gates error $errors {
  puts [format "%s: lead off its insertion by %.1f ps at SS and %.1f ps at FF" [[lindex $gate 0] getName] {*}$error]
}

# Legalize the clock buffers
# Only the one-site padding of placement holds here. With the density relief
# run again after the tree, a trial moved 10,802 cells by up to 22 um away from
# their leaves and needed 6,358 hold buffers, against 930 delay cells in run 15.
estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement

# Report the partition pins and the port registers after the tree is legal
set_propagated_clock [all_clocks]
update_timing
set mean [register_means $registers]
foreach corner {slow fast} index {0 1} {
  foreach gate $gates {
    set bank_pin [partition_pin [[lindex $gate 0] getName]]
    set lead [expr {[lindex $mean $index] - [lindex [corner_arrivals $bank_pin] $index]}]
    puts [format "%s %s: %.1f ps ahead of the top registers (mean %.1f ps)" $corner $bank_pin $lead [lindex $mean $index]]
  }
}
puts [format "partition insertion: %.1f ps slow, %.1f ps fast" $slow_insertion $fast_insertion]

# Report the port registers in the functional mode
# The constraints as read at the start hold scan enable and test mode low.
report_port_spread $port_names

# Stop on a partition pin off its insertion
foreach gate $gates error [lead_errors $gates $mean] {
  if {max(abs([lindex $error 0]), abs([lindex $error 1])) > $partition_arrival_tolerance} {
    error [format "%s leads %.1f ps off its insertion at SS and %.1f ps at FF" [[lindex $gate 0] getName] {*}$error]
  }
}

source $::env(PROJECT_ROOT)/flow/kitimat_rse/tree_constraints.tcl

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
