# Split slow clock nets by location
#
# Sign-off limits the slew at every register clock pin to 60 ps at the typical
# corner. The tree builder leaves some nets that drive registers directly over
# 40 to 140 um (the higher levels of small gated trees), and the register
# files hang on register leaves, where their long pin wires slow every sink.
# A clock net is split when the worst slew at its register clock pins, over
# the loaded corners on placement estimates, exceeds the given limit, or when
# it drives a clock pin of a macro whose master matches the given pattern. It
# keeps its driver, which then drives one new buffer for each group of its
# register sinks in a square of the given side (in um), placed at the group's
# centre, and one buffer beside each such macro clock pin. Clock gates and
# buffers on the net stay on it.

proc split_clock_nets {buffer_master slew_limit group_side name_prefix macro_pattern} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "split_clock_nets: no master $buffer_master"
  }
  set side [expr {int($group_side * $dbu)}]
  set nets_split 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # Sinks that are register or macro clock pins
    set sinks {}
    set macro_sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst_master [[$iterm getInst] getMaster]
      if {[$inst_master isBlock] && [string match $macro_pattern [$inst_master getName]]} {
        lappend macro_sinks $iterm
      } elseif {[$inst_master isSequential] && ![string match ICG* [$inst_master getName]]} {
        lappend sinks $iterm
      } else {
        incr other
      }
    }
    if {[llength $sinks] + [llength $macro_sinks] == 0} {
      continue
    }
    # Slew at the sinks, the worst over the loaded corners, in ps
    set slew 0.0
    foreach iterm $sinks {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "split_clock_nets: no timing pin for [[$iterm getInst] getName]"
      }
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {![llength $macro_sinks] && $slew <= $slew_limit} {
      continue
    }
    # Group the register sinks by square
    set groups {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      dict lappend groups "[expr {$x / $side}] [expr {$y / $side}]" $iterm
    }
    set members [dict values $groups]
    foreach iterm $macro_sinks {
      lappend members [list $iterm]
    }
    foreach group $members {
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] ok x y
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set name ${name_prefix}_$buffers
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $new_net
        }
      }
      incr buffers
    }
    incr nets_split
  }
  puts "split_clock_nets: $nets_split nets split by $buffers buffers"
  return $buffers
}
