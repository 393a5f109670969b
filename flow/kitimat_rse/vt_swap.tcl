# Threshold-voltage swaps on the routed top, after the marker repair
#
# The cells of one function and size come in three threshold-voltage
# flavours (_R, _L, _SL) with the same outline and pins, so a swap between
# them changes no wire: the routed database stays as it is and only its GDS
# changes. Run 18 with its third ECO and the marker repair left setup at
# -6.05 ps on 2 endpoints (the flush register into the tile-done registers),
# 4 pins at 320 to 333 ps of slew at SS and port registers up to 84.4 ps
# after the mean clock arrival (sign-off's limit: 62.5 ps), where any repair
# that adds or resizes cells would need the router again. This stage swaps,
# on the extraction of the routed database:
# - the driver of each pin over the slew limit, to the fastest flavour;
# - the clock gates in front of late port registers (below), and where such
#   a register is over the limit the leaf buffer that feeds its gate;
# - the cells on each failing setup path, to the fastest flavour, path by
#   path, until no path fails or none has a cell left to swap.
# Other clock cells are left alone, so that the tree's balance stands, and
# so are registers on setup paths, whose faster clock-to-output would take
# hold margin from every path they launch. A register that drives a slew
# miss is swapped: on run 18 the one miss left after the other swaps
# (_48803_/A, 330.6 ps against 320 ps) hangs on a net from an SDFHx4
# register, the largest scan register, which no resize can strengthen. The
# stage stops with an error if hold, which faster cells can only make worse,
# fails afterwards, or if any cell moved or any net changed.
#
# Port registers: the late ones sit behind egress gate clones (design review
# S10), which the tree balanced as sinks, so each clone's own delay (42 to
# 52 ps at SS in its _R flavour) comes on top of its leaf. Moving a clone's
# clock pin one level up the tree was probed on run 18's repaired database
# (scratch, global-route estimates on the moved nets): the estimates put 25
# ps of wire and 97 ps of slew on the upper nets, so that the registers came
# out 3 ps earlier, not the leaf buffer's 40; the true gain needs the router
# and new hold repair. The swaps need neither: in the same probe the gates to
# _SL took 20 ps off the latest register, and their leaf buffers to _SL
# another 7.

source $::env(PROJECT_ROOT)/flow/kitimat_rse/settings.tcl
source $::env(PROJECT_ROOT)/flow/kitimat_rse/backend.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_repeaters.tcl

read_db $::env(STAGE_IN)
source $::env(PROJECT_ROOT)/flow/kitimat_rse/corners.tcl
source $::env(PROJECT_ROOT)/flow/kitimat_rse/tree_constraints.tcl
source $::env(KIT_SET_RC)
read_spef -corner slow $::env(VT_SPEF)
read_spef -corner fast $::env(VT_SPEF)

proc vt_misses {} {
  return [list \
    setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    slew [sta::max_slew_violation_count]]
}
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(STAGE_REPORTS)/5_5_vt.rpt w]
set before [vt_misses]
puts $report "before: $before"

# Each cell's master, place and pins, to check afterwards
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [llength [$net getITerms]]
}

# The fastest flavour of a standard cell: "" where it is one already, where
# the kind of cell is not allowed, or where it is not a standard cell. Kinds:
# logic (no register, latch or clock cell), register (logic and registers),
# clock (clock gates and clock buffers too)
proc vt_fastest {inst {kind logic}} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
    return ""
  }
  set register [expr {[string match {*DFF*} $name] || [string match {SDF*} $name]}]
  if {[string match {DLL*} $name] || [string match {DHL*} $name] || ($register && $kind eq "logic")} {
    return ""
  }
  # A cell on a clock net is a clock cell, unless it is a register, whose
  # clock pin is a sink
  set clock_cell [string match {ICG*} $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {!$register && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell && $kind ne "clock"} {
    return ""
  }
  set fast [$::db findMaster ${stem}SL]
  if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if {[$fast findMTerm [$mterm getName]] eq "NULL"} {
      return ""
    }
  }
  return $fast
}

set swaps 0
proc vt_swap {inst why {kind logic}} {
  set fast [vt_fastest $inst $kind]
  if {$fast eq ""} {
    return 0
  }
  puts $::report [format "%s: %s to %s (%s)" [$inst getName] [[$inst getMaster] getName] [$fast getName] $why]
  $inst swapMaster $fast
  incr ::swaps
  return 1
}

# Slew: the driver of each pin over the limit
foreach violator [slew_violators] {
  lassign $violator pin_name limit slew
  set db_pin [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} {
    error "vt swap: no net on $pin_name"
  }
  set driver [[$db_pin getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    vt_swap [$driver getInst] [format "slew %.1f ps at %s" $slew $pin_name] register
  }
}
puts $report "after the slew swaps: [vt_misses]"

# Port registers: sign-off holds them within 5% of the 1,250 ps period
# (62.5 ps) of the mean clock arrival of all of clk's registers
set skew_limit 62.5
# This session's arrivals (the slow corner's late ones, with the derate)
# read about 7% above sign-off's: on run 18's final data the mean of clk's
# 12,455 registers is 691.0 ps in sign-off's report and 739.8 ps here, and
# its latest port register 775.4 ps there and 829.1 ps here. The limit is
# scaled by that ratio where this stage judges a gate.
set skew_late_scale 1.07
# A gate is swapped when its latest port register is over this share of
# the limit; its feeding leaf buffer too when that register is over the
# limit
set skew_swap_share 0.6
# Inputs whose fanout is not a port path in the functional mode: the flow
# releases scan enable and test mode (tree constraints), which sign-off
# holds by case analysis there
set skew_quiet_inputs {scan_en test_mode}
# The clock ports (the functional SDC's clk, pclk and tck)
set skew_clock_ports {clk pclk tck}

proc skew_register_clock {inst} {
  set master [[$inst getMaster] getName]
  if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
    return [$inst getName]/CLK
  }
  return ""
}
proc skew_through {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [skew_register_clock $inst] eq ""}]
}
proc skew_port_registers {} {
  set block [ord::get_db_block]
  set clk_pins {}
  # Keyed by the database's names, which the timer's full names escape
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set clk_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
  }
  set found {}
  set clock_ports $::skew_clock_ports
  # Forward from the inputs
  set queue {}
  set seen {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && $name ni $clock_ports && $name ni $::skew_quiet_inputs
        && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set clock [skew_register_clock $inst]
      if {$clock ne "" && [dict exists $clk_pins $clock]} {
        dict set found $clock [dict get $clk_pins $clock]
      } elseif {[skew_through $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  # Backward from the outputs
  set queue {}
  set seen {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set clock [skew_register_clock $inst]
      if {$clock ne "" && [dict exists $clk_pins $clock]} {
        dict set found $clock [dict get $clk_pins $clock]
      } elseif {[skew_through $inst]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            lappend queue [$in getNet]
          }
        }
      }
    }
  }
  return $found
}

# Each port register's arrival at the slow corner, the mean arrival of all
# of clk's registers, and the worst deviation of a port register from it,
# in ps
proc skew_arrivals {registers} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match {*DF*} [get_property [$pin instance] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set arrivals {}
  dict for {name pin} $registers {
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
  set worst 0.0
  set worst_name ""
  set over 0
  dict for {name arrival} $arrivals {
    set deviation [expr {abs($arrival - $mean)}]
    if {$deviation > $worst} {
      set worst $deviation
      set worst_name $name
    }
    if {$deviation > $::skew_limit * $::skew_late_scale} {
      incr over
    }
  }
  return [list $arrivals $mean $worst $worst_name $over]
}

proc skew_line {label registers} {
  lassign [skew_arrivals $registers] arrivals mean worst worst_name over
  return [format "%s: %d port registers, mean of clk's registers %.1f ps, worst %.1f ps from it (%s), %d over %.1f ps (sign-off's %.1f ps scaled)" \
    $label [dict size $registers] $mean $worst $worst_name $over [expr {$::skew_limit * $::skew_late_scale}] $::skew_limit]
}

set registers [skew_port_registers]
if {![dict size $registers]} {
  error "vt swap: no port registers found"
}
puts $report [skew_line "port registers before the clock swaps" $registers]
lassign [skew_arrivals $registers] arrivals mean worst worst_name over
set scaled_limit [expr {$skew_limit * $skew_late_scale}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set latest ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $arrivals $name]} {
      set deviation [expr {[dict get $arrivals $name] - $mean}]
      if {$latest eq "" || $deviation > $latest} {
        set latest $deviation
      }
    }
  }
  if {$latest eq "" || $latest <= $skew_swap_share * $scaled_limit} {
    continue
  }
  vt_swap $inst [format "port register %.1f ps after the mean" $latest] clock
  set feed [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$latest > $scaled_limit && $feed ne "NULL" && [string match BUF* [[[$feed getInst] getMaster] getName]]} {
    vt_swap [$feed getInst] [format "feeds %s, port register %.1f ps after the mean" [$inst getName] $latest] clock
  }
}
puts $report [skew_line "port registers after the clock swaps" $registers]
puts $report "after the clock swaps: [vt_misses]"

# Setup: the cells on each failing path, worst path first
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} {
    break
  }
  set swapped 0
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        continue
      }
      incr swapped [vt_swap [$db_pin getInst] "setup path to $endpoint"]
    }
  }
  puts $report "round $round: [llength $ends] failing endpoints, $swapped swaps, then [vt_misses]"
  if {!$swapped} {
    break
  }
}

# Nothing moved, no net changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    error "vt swap: cell $name was added"
  }
  if {[dict get $cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]} {
    error "vt swap: cell $name moved or changed its outline"
  }
}
foreach net [$block getNets] {
  if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] != [llength [$net getITerms]]} {
    error "vt swap: net [$net getName] changed"
  }
}
set after [vt_misses]
puts $report "swaps: $swaps"
puts $report "after: $after"
foreach violator [slew_violators] {
  lassign $violator pin_name limit slew
  set driver [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getFirstOutput]
  set master [expr {$driver eq "NULL" ? "a port" : [[[$driver getInst] getMaster] getName]}]
  puts $report [format "slew miss left: %s %.1f ps (driver %s)" $pin_name $slew $master]
}
close $report
puts "vt swap: $swaps swaps, before $before, after $after"
if {[dict get $after hold] < 0.0} {
  error "vt swap: hold fails after the swaps ([dict get $after hold] ps)"
}
write_db $::env(STAGE_OUT)
