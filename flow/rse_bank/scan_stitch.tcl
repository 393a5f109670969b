# rse_bank scan stitching

source $::env(PROJECT_ROOT)/flow/rse_bank/settings.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_order.tcl

read_db $::env(BANK_IN)
set block [ord::get_db_block]
# Chains are ordered clock group by clock group in windows of 20 um
set scan_window [expr {20 * [$block getDbUnitsPerMicron]}]

# Return the centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
  if {[info exists ::clock_roots($net)]} {
    return $::clock_roots($net)
  }
  set ::clock_roots($net) [trace_clock $net]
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

# Match a synchronizer's first stage
proc no_end {inst} {
  foreach pattern $::scan_no_end_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Return the QN net of a flop, made when the flop drives nothing
proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops and check their clock
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ne $scan_clock} {
    error "[$inst getName] is clocked from $root, not $scan_clock"
  }
  lappend flops [list $inst {*}[centre $inst]]
}
set total [llength $flops]
if {$total > $scan_chains * $scan_max_length} {
  error "$total flops do not fit in $scan_chains chains of $scan_max_length"
}
puts "stitching $total flops into $scan_chains chains"

# Cut the block into vertical stripes of equal flop count, one a chain
# Each chain runs down the west half of its stripe and back up the east half,
# so that both of its ends lie near the north edge with the scan ports. Each
# half is ordered clock group by clock group in windows of 20 um
# (flow/common/scan_order.tcl).
set flops [lsort -integer -index 1 $flops]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set start 0
set report [open $::env(BANK_REPORTS)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set down [scan_order_by_group [lrange $stripe 0 [expr {$half - 1}]] 2 decreasing $scan_window]
  set up [scan_order_by_group [lrange $stripe $half end] 2 increasing $scan_window]
  set order [lmap entry [concat $down $up] {lindex $entry 0}]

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
    set previous [output_net $block $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $scan_out disconnect
    $scan_out connect $previous
  }

  # Record the chain, whose every stage inverts because SDFH has only QN
  puts $report "chain $chain: [llength $order] flops, scan_out is scan_in[expr {[llength $order] % 2 ? { inverted} : {}}] after [llength $order] shifts"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report

# Remove tie cells and nets left without a load
foreach inst [$block getInsts] {
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] == 1} {
      puts "removing unloaded tie cell [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

write_db $::env(BANK_OUT)
