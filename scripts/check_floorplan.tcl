# rse_bank floorplan and scan check

set db_file $::env(CHECK_DB)
set settings_file $::env(CHECK_SETTINGS)
puts "checking $db_file with $settings_file"
source $settings_file
read_db $db_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

# Floorplan and scan targets
set target_utilization 54.0
set target_chains 8
set target_chain_length 1000
set target_balance_pct 10.0
set target_side_reach 30.0
set target_band_height 20.0
set target_band_column_depth 10.0
set target_signal_top M5
set target_grid_layer M6

# Report one item
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

# Convert database units to microns
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Classify cells by master name
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Return the output pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a net back through repeaters to the register that drives it
proc register_behind {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return $inst
  }
  if {[is_repeater $inst]} {
    return [register_behind [[$inst findITerm A] getNet]]
  }
  return ""
}

# Follow a net back through repeaters and clock gates to a port
proc source_port {net} {
  if {[info exists ::sources($net)]} {
    return $::sources($net)
  }
  set found "undriven"
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set found [source_port [[$inst findITerm A] getNet]]
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set found [source_port [[$inst findITerm CLK] getNet]]
    } else {
      set found "[$inst getName]/[[$driver getMTerm] getName]"
    }
  } else {
    foreach bterm [$net getBTerms] {
      set found [$bterm getName]
    }
  }
  set ::sources($net) $found
  return $found
}

# Scan inputs and scan outputs reached from a net through repeaters
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} {
      lappend loads $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

# Check the settings against the targets
result settings.utilization [expr {$utilization_target == $target_utilization}] "target $utilization_target%"
result settings.routing_layers [expr {$max_routing_layer eq $target_signal_top && $min_routing_layer in {M1 M2}}] \
  "signals $min_routing_layer to $max_routing_layer"
result settings.grid_layer [expr {$grid_pin_layer eq $target_grid_layer}] "block supply pins on $grid_pin_layer"
result settings.pin_layers [expr {$pin_layer_north eq "M5" && $pin_layer_side eq "M4"}] \
  "north $pin_layer_north, sides $pin_layer_side"
result settings.pin_reach [expr {$pin_side_reach <= $target_side_reach}] "side pins within $pin_side_reach um of the north edge"
result settings.band [expr {$band_height == $target_band_height && $band_column_depth == $target_band_column_depth}] \
  "port band $band_height um, $band_column_depth um more over the logic column"
result settings.scan [expr {$scan_chains == $target_chains && $scan_max_length <= $target_chain_length && $scan_balance_pct <= $target_balance_pct}] \
  "$scan_chains chains of at most $scan_max_length, balanced within $scan_balance_pct%"
result settings.outline [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}] \
  "die [um [$die dx]] x [um [$die dy]] um, settings $die_width x $die_height"

# Measure utilization of cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization <= $target_utilization}] \
  [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]

# Check the macros: four in two columns flush with the west and east edges, pins facing the logic
result macros.count [expr {[llength $macros] == 4}] "[llength $macros] macros"
set columns {west {} east {}}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set pin_box [[$inst findITerm clk] getBBox]
  if {[$box xMin] == [$core xMin]} {
    set column west
    set facing [expr {[$pin_box xMax] == [$box xMax]}]
  } elseif {[$box xMax] == [$core xMax]} {
    set column east
    set facing [expr {[$pin_box xMin] == [$box xMin]}]
  } else {
    result macros.flush 0 "$name at x [um [$box xMin]] to [um [$box xMax]] is off both edges"
    continue
  }
  dict lappend columns $column $inst
  result macros.flush 1 "$name flush with the $column edge at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient]"
  result macros.facing $facing "$name pins on its [expr {$facing ? {inner} : {outer}}] edge"
  result macros.fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
  if {[regexp {u_ram(\d)} $name -> beat]} {
    set expected [expr {$beat < 2 ? "west" : "east"}]
    result macros.beat [expr {$column eq $expected}] "beat $beat in the $column column, its byte lanes are $expected"
  } else {
    result macros.beat 0 "$name is not one of u_ram0 to u_ram3"
  }
}
set m4_pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]
dict for {column members} $columns {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $members]
  set stacked [expr {[llength $members] == 2}]
  set gap {}
  # The column may stand up to one M4 track above the core's edge, and the
  # north macro up to one track above the gap that the settings ask, because
  # the floorplan puts the macros' pins on the M4 tracks.
  if {$stacked} {
    set rise [expr {[[[lindex $members 0] getBBox] yMin] - [$core yMin]}]
    set gap [expr {[[[lindex $members 1] getBBox] yMin] - [[[lindex $members 0] getBBox] yMax]}]
    set gap_wanted [expr {int(round($macro_gap_y * $dbu))}]
    set stacked [expr {$rise >= 0 && $rise < $m4_pitch && $gap >= $gap_wanted && $gap < $gap_wanted + $m4_pitch}]
  }
  result macros.stack $stacked "$column column of [llength $members] stacked from the south edge of the core[expr {$gap ne {} ? " with [um $gap] um between" : ""}]"
}

# Check the keep-outs around the macros
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {int(round($macro_halo * $dbu))}]
  set left [expr {[$box xMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] inside the keep-out of [$inst getName]"
      }
    }
  }
}
result keepout [expr {$macro_halo > 0 && $intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Check pin sides, layers and byte-lane order
set top [$die yMax]
set misplaced {}
set lane_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    result pins.supply [expr {[lsort -unique $layers] eq $target_grid_layer}] "$name pins on [lsort -unique $layers]"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == $top} {
    set ok [expr {$layer eq "M5"}]
  } elseif {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
    set ok [expr {$layer eq "M4" && [$box yMin] >= $top - $target_side_reach * $dbu}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced "$name on $layer at ([um [$box xMin]], [um [$box yMin]])"
  }
  if {[regexp {^(beat_data|line_data)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend lane_x "$bus [expr {$bit / 8}]" [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
result pins.sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "north on M5, sides on M4 within $target_side_reach um of the north edge"}]
foreach {bus bytes} {beat_data 16 line_data 64} {
  set ordered 1
  set previous -1
  for {set byte 0} {$byte < $bytes} {incr byte} {
    if {![dict exists $lane_x "$bus $byte"]} {
      set ordered 0
      break
    }
    set xs [dict get $lane_x "$bus $byte"]
    set mean [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]
    if {$mean <= $previous} {
      set ordered 0
    }
    set previous $mean
  }
  result pins.byte_order $ordered "$bus bytes 0 to [expr {$bytes - 1}] west to east"
}

# Check that the port registers sit in the north band
# Over the logic column, between the two macro columns and their keep-outs,
# the band reaches target_band_column_depth further down.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_low [expr {[$core yMax] - int(ceil($target_band_height * $dbu / $row_height - 1e-6)) * $row_height}]
set column_band_low [expr {$band_low - int(ceil($target_band_column_depth * $dbu / $row_height - 1e-6)) * $row_height}]
set column_west [$core xMin]
set column_east [$core xMax]
set halo [expr {int(round($macro_halo * $dbu))}]
foreach inst [dict get $columns west] {
  set column_west [expr {max($column_west, [[$inst getBBox] xMax] + $halo)}]
}
foreach inst [dict get $columns east] {
  set column_east [expr {min($column_east, [[$inst getBBox] xMin] - $halo)}]
}
set registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk scan_en test_mode}
      || [string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set flop [register_behind [$bterm getNet]]
    if {$flop ne ""} {
      dict set registers $flop [$bterm getName]
    }
    continue
  }
  foreach net [concat [list [$bterm getNet]] [lmap iterm [[$bterm getNet] getITerms] {
      expr {[is_repeater [$iterm getInst]] ? [[[$iterm getInst] findITerm Y] getNet] : [continue]}}]] {
    foreach iterm [$net getITerms] {
      if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
        dict set registers [$iterm getInst] [$bterm getName]
      }
    }
  }
}
set outside {}
dict for {inst port} $registers {
  set box [$inst getBBox]
  set low [expr {[$box xMin] >= $column_west && [$box xMax] <= $column_east ? $column_band_low : $band_low}]
  if {[$box yMin] < $low} {
    lappend outside "[$inst getName] ($port)"
  }
}
result band [expr {[dict size $registers] > 0 && [llength $outside] == 0}] \
  "[llength $outside] of [dict size $registers] port registers below the band at [um $band_low] um ([um $column_band_low] um over the logic column from [um $column_west] to [um $column_east] um)[expr {[llength $outside] ? ": [join [lrange $outside 0 4] {, }]" : ""}]"

# Trace the scan chains from scan_in to scan_out
set chained {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    result scan.chain 0 "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "fork or break after [llength $flops] flops: [llength $loads] scan loads"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    if {[dict exists $chained $load]} {
      set end "loop at [$load getName]"
      break
    }
    dict set chained $load $chain
    lappend flops $load
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "[$load getName] has no output net"
      break
    }
  }
  set length [llength $flops]
  lappend lengths $length
  result scan.chain [expr {$end eq "scan_out\[$chain\]"}] "chain $chain: $length flops, ends at $end"
  result scan.length [expr {$length > 0 && $length <= $target_chain_length}] "chain $chain: $length of at most $target_chain_length"
  set clocks [lsort -unique [lmap flop $flops {source_port [[$flop findITerm CLK] getNet]}]]
  result scan.clock [expr {$clocks eq $scan_clock}] "chain $chain clocked by $clocks"
  if {$length > 0} {
    set last [[lindex $flops end] getName]
    set bad 0
    foreach pattern $scan_no_end_patterns {
      if {[string match $pattern $last]} {
        set bad 1
      }
    }
    result scan.end [expr {!$bad}] "chain $chain ends on $last"
  }
}
set all_flops [lmap inst $cells {expr {[is_flop $inst] ? $inst : [continue]}}]
set loose [lmap inst $all_flops {expr {[dict exists $chained $inst] ? [continue] : [$inst getName]}}]
result scan.coverage [expr {[llength $loose] == 0}] \
  "[dict size $chained] of [llength $all_flops] flops in chains[expr {[llength $loose] ? ", missing [join [lrange $loose 0 4] {, }]" : ""}]"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  result scan.balance [expr {$spread <= $target_balance_pct}] [format "lengths %d to %d, %.1f%%" $shortest $longest $spread]
}
set enables [lsort -unique [lmap inst $all_flops {source_port [[$inst findITerm SE] getNet]}]]
result scan.enable [expr {$enables eq "scan_en"}] "SE driven from $enables"

# Check the layers of the supply grid and the signal pins
set grid_layers {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          dict set grid_layers [$layer getName] 1
        }
      }
    }
  }
}
set top_level [[[ord::get_db_tech] findLayer $target_grid_layer] getRoutingLevel]
set above {}
foreach layer [dict keys $grid_layers] {
  set routing [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  if {$routing > $top_level} {
    lappend above $layer
  }
}
result grid.layers [expr {[dict exists $grid_layers $target_grid_layer] && [llength $above] == 0}] \
  "grid on [lsort [dict keys $grid_layers]]"
set signal_bterm_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set signal_bterm_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set high [lmap layer [dict keys $signal_bterm_layers] {expr {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $target_signal_top] getRoutingLevel] ? $layer : [continue]}}]
result routing.pins [expr {[llength $high] == 0}] "signal pins on [lsort [dict keys $signal_bterm_layers]]"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
