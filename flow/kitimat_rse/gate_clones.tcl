# Clock gate clones

# The registers behind one clock gate are placed by their data logic, bit
# column by bit column, so those of a descriptor pool entry or a staging slot
# lie over 100 um and more. The tree builder then grows a subtree under each
# gate (run 16: 2,315 buffers under the staging and pool gates), which crowds
# the densest bins and skews the gated registers against their neighbours.
# Each gate is cloned instead, one clone beside each placed cluster of its
# registers, driving the cluster directly. The clones share the gate's clock,
# enable and test-enable nets, and are named after it with a _clone suffix.
#
# The cluster size follows the gate's drive. Sign-off limits the clock-pin
# slew to 60 ps at TT on the routed wires. On placement estimates the tree
# stage holds register clock nets to 55 ps at SS for that (it splits the nets
# over it with a buffer), so a cluster must stay well under it. The clones'
# clock pins see up to 73 ps at TT, and with 80 to 160 ps there at SS
# ICGx5's GCLK rises in 43 to 46 ps into 11.52 fF (75 to 77 ps into
# 23.04 fF), so 11 fF keeps the gate near 45 ps and leaves the rest for the
# wire's own slew. A flop's clock pin is 0.48 fF
# and the stage's clock wire estimate 0.172 fF/um, so a cluster is split until
# its pins and its estimated wire stay within that budget. Run 17's ICGx4 at
# 12 fF with 0.145 fF/um left 40 clone nets over 55 ps, which the tree stage
# split with a buffer level under the clone.

proc cluster_load {sinks pin_cap wire_cap} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set count [llength $sinks]
  # Steiner length of n pins in a box, at least its half perimeter
  set wire [expr {max($width + $height, 0.75 * sqrt($count * $width * $height) + ($width + $height) / 2.0)}]
  return [expr {$count * $pin_cap + $wire * $wire_cap}]
}

# Split a list of {iterm x y} at the median of its longer side until each part
# fits the load budget
proc split_sinks {sinks budget pin_cap wire_cap} {
  if {[llength $sinks] < 2 || [cluster_load $sinks $pin_cap $wire_cap] <= $budget} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $budget $pin_cap $wire_cap] \
    [split_sinks [lrange $sorted $half end] $budget $pin_cap $wire_cap]]
}

proc clone_clock_gates {gate_pattern skip_pattern master_name budget pin_cap wire_cap} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clone_clock_gates: no master $master_name"
  }
  set gates 0
  set clones 0
  set sizes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $gate_pattern [[$inst getMaster] getName]] || [string match $skip_pattern $name]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Collect the register clock pins behind the gate
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    $inst swapMaster $master
    set clusters [split_sinks $sinks $budget $pin_cap $wire_cap]
    incr gates
    dict incr sizes [llength $clusters]

    # Keep the gate on the cluster nearest to it
    lassign [$inst getLocation] gate_x gate_y
    set nearest 0
    set best ""
    set index 0
    foreach cluster $clusters {
      set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]]] / [llength $cluster])}]
      set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]]] / [llength $cluster])}]
      lappend centres [list $cx $cy]
      set distance [expr {abs($cx - $gate_x) + abs($cy - $gate_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }

    # Move the gate beside its cluster and give every other cluster a clone
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [list [[$iterm getMTerm] getName] [$iterm getNet]]
      }
    }
    set index 0
    foreach cluster $clusters centre $centres {
      lassign $centre cx cy
      if {$index == $nearest} {
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        incr index
        continue
      }
      set clone [odb::dbInst_create $block $master ${name}_clone_$index]
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      foreach input $inputs {
        lassign $input pin input_net
        [$clone findITerm $pin] connect $input_net
      }
      set clone_net [odb::dbNet_create $block ${name}_clone_$index\_gclk]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr clones
      incr index
    }
    unset centres
  }
  puts "clone_clock_gates: $gates gates, $clones clones"
  foreach count [lsort -integer [dict keys $sizes]] {
    puts [format "  %4d gates in %d clusters" [dict get $sizes $count] $count]
  }
  return $clones
}
