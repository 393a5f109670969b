# Repeaters on clock nets whose sinks see more slew than the limit
#
# repair_design leaves clock nets alone, so a clock net that is too long for
# its driver keeps its slew miss through every repair. Each such net gets one
# buffer halfway between its driver and the failing sinks, which then hang on
# the buffer. The sharper edge makes the branch earlier than the branches that
# the tree builder balanced it with (a clock buffer's delay falls with its
# input slew), so pad buffers go in ahead of the sinks until the arrival
# behind each sink is back within the tolerance of what it was. The misses are
# read from report_check_types; a line of the report that cannot be read
# stops the session. The caller gives the procedure that legalizes and routes
# added cells and estimates parasitics again.

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set violators {}
  set in_table 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]
        || [string match "-*" $line] || [string match "Corner:*" $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend violators [list $pin $limit $slew]
    } else {
      error "clock repeaters: cannot read the slew report line '$line'"
    }
  }
  return $violators
}

# Where a sink's arrival is judged: behind it when it is a buffer or an
# inverter, since its own delay changes with the slew, else at the pin
proc repeater_watch_pin {pin_name} {
  set inst [get_cells -of_objects [get_pins $pin_name]]
  set cell [get_property $inst ref_name]
  if {[string match {BUF*} $cell] || [string match {INV*} $cell]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      return [get_full_name $pin]
    }
  }
  return $pin_name
}

proc insert_clock_repeaters {master pad_master tolerance reroute {extra {}}} {
  set block [ord::get_db_block]
  # Failing sinks by clock net: the report's misses, and any further misses
  # that the caller measured against a limit of its own (pin, limit, slew)
  set sinks {}
  set seen {}
  foreach violator [concat [slew_violators] $extra] {
    lassign $violator pin_name limit slew
    if {[dict exists $seen $pin_name]} {
      continue
    }
    dict set seen $pin_name 1
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
      continue
    }
    dict lappend sinks [get_full_name $net] $pin_name
    puts [format "clock slew miss: %s %.1f ps (limit %.1f ps) on %s" $pin_name $slew $limit [get_full_name $net]]
  }
  # Arrivals to restore
  set targets {}
  dict for {net_name pin_names} $sinks {
    foreach pin_name $pin_names {
      set watch [repeater_watch_pin $pin_name]
      dict set targets $pin_name [list $watch [get_property [get_pins $watch] arrival_max_rise]]
    }
  }
  set count 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {net_name pin_names} $sinks {
    set db_net [$block findNet $net_name]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock repeaters: net $net_name has no driving cell"
    }
    lassign [$driver getAvgXY] ok x0 y0
    set xs 0
    set ys 0
    foreach pin_name $pin_names {
      lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] ok x y
      incr xs $x
      incr ys $y
    }
    set n [llength $pin_names]
    set x [expr {($x0 + $xs / $n) / 2.0 / $dbu}]
    set y [expr {($y0 + $ys / $n) / 2.0 / $dbu}]
    set inst [repeater_insert $master $pin_names $x $y clock_repeater_$count]
    puts [format "%s (%s) at %.1f %.1f um drives %d sinks of %s" [$inst getName] $master $x $y $n $net_name]
    incr count
  }
  if {!$count} {
    return 0
  }
  $reroute
  # Pad each sink back to its arrival
  set pads 0
  dict for {pin_name target} $targets {
    lassign $target watch before
    set sink_pads 0
    while {1} {
      set now [get_property [get_pins $watch] arrival_max_rise]
      puts [format "%s: %.1f ps behind the repeater and %d pads, %.1f ps before" $watch $now $sink_pads $before]
      if {$now >= $before - $tolerance / 2.0 || $sink_pads >= 16} {
        break
      }
      lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] ok x y
      repeater_insert $pad_master [list $pin_name] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        clock_repeater_pad_$pads
      incr pads
      incr sink_pads
      $reroute
    }
  }
  return [expr {$count + $pads}]
}

# Insert one buffer ahead of the given sinks and mark its net as clock
proc repeater_insert {master pin_names x y name} {
  set block [ord::get_db_block]
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin_names] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  # The command may add a number to the names it was given
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set found [lsearch -all -inline [lmap i [$block getInsts] {$i getName}] ${name}*]
    if {[llength $found] != 1} {
      error "clock repeaters: the buffer $name was not found after insert_buffer"
    }
    set inst [$block findInst [lindex $found 0]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setSigType CLOCK
    }
  }
  return $inst
}
