# kitimat_rse scan stitching

source $::env(PROJECT_ROOT)/flow/kitimat_rse/settings.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_order.tcl
source $::env(PROJECT_ROOT)/flow/kitimat_rse/gate_clones.tcl

read_db $::env(TOP_IN)

# Clone the clock gates by their flops' clusters
# The chains are ordered by clock group, so the clones come first. Stitched by
# gate ahead of them, 1,178 scan hops between the pool entries' clones missed
# hold before repair on run 16's placement.
clone_clock_gates $clone_gate_pattern $clone_skip_pattern $clone_gate_master \
  $clone_load_budget $clone_pin_cap $clone_wire_cap

# Remove a net left without a load, with the cells that drove only it
# The tied-low scan outputs were driven through buffers whose nets keep the
# ports' names, so a buffer left behind would drive the port again in the
# written netlist.
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    set input_net "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input_net [$iterm getNet]
        }
      }
    }
    odb::dbNet_destroy $net
    if {$driver ne ""} {
      puts "removing [$driver getName], which drove the tied scan output"
      odb::dbInst_destroy $driver
    }
    set net $input_net
  }
}
set block [ord::get_db_block]
# Chains are ordered clock group by clock group in windows of 20 um
set scan_window [expr {20 * [$block getDbUnitsPerMicron]}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
  if {![info exists ::clock_roots($net)]} {
    set ::clock_roots($net) [trace_clock $net]
  }
  return $::clock_roots($net)
}

proc trace_clock {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return [clock_root [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      return [clock_root [[$inst findITerm A] getNet]]
    }
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return "undriven [$net getName]"
}

proc no_end {inst} {
  foreach pattern $::scan_no_end_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops by clock
foreach clock [dict keys $scan_chains] {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "[$inst getName] is clocked from $root, which has no chain"
  }
  dict lappend flops $root [list $inst {*}[centre $inst]]
}

# Cut each clock's flops into horizontal bands of equal count, one a chain
# Each chain runs east along the lower half of its band and back west along
# the upper half, so that both of its ends lie near the scan ports on the west
# edge. Each half is ordered clock group by clock group
# (flow/common/scan_order.tcl). Negative-edge flops open their chain, where a half-cycle hop to the
# next rising edge needs no lockup latch.
set report [open $::env(TOP_REPORTS)/scan_chains.txt w]
set failures {}
dict for {clock chains} $scan_chains {
  set members [lsort -integer -index 2 [dict get $flops $clock]]
  set total [llength $members]
  set count [llength $chains]
  set base [expr {$total / $count}]
  set extra [expr {$total % $count}]
  set longest [expr {$base + ($extra ? 1 : 0)}]
  puts "$clock: $total flops in $count chains of up to $longest"
  if {$longest > $scan_max_length} {
    lappend failures "$clock chains hold up to $longest flops, above $scan_max_length"
  }
  if {$base > 0 && 100.0 * ($longest - $base) / $base > $scan_balance_pct} {
    lappend failures "$clock chains differ by more than $scan_balance_pct%"
  }

  set start 0
  foreach chain $chains {
    set length [expr {$base + ([lsearch $chains $chain] < $extra ? 1 : 0)}]
    set band [lrange $members $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set east [scan_order_by_group [lrange $band 0 [expr {$half - 1}]] 1 increasing $scan_window]
    set west [scan_order_by_group [lrange $band $half end] 1 decreasing $scan_window]
    set order {}
    set falling {}
    foreach entry [concat $east $west] {
      set inst [lindex $entry 0]
      if {[regexp {^SDFL} [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend order $inst
      }
    }
    set order [concat $falling $order]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap > 0 && [no_end [lindex $order $swap]]} {
      incr swap -1
    }
    if {$swap != $last} {
      set tail [lindex $order $last]
      lset order $last [lindex $order $swap]
      lset order $swap $tail
    }

    # Connect scan_in, the flops and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    drop_dangling $tie_net

    puts $report "chain $chain ($clock): [llength $order] flops"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    puts "chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
close $report

# Remove tie cells and nets left without a load
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

foreach failure $failures {
  puts "scan limit missed: $failure"
}
if {[llength $failures]} {
  error "scan chains miss their limits"
}

write_db $::env(TOP_OUT)
