# Repair of the routed database on extracted parasitics

set level $::env(LEVEL)
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
source $::env(PROJECT_ROOT)/flow/$level/backend.tcl

read_db $::env(STAGE_IN)
source $::env(PROJECT_ROOT)/flow/$level/corners.tcl
set_dont_use $dont_use_cells
source $::env(PROJECT_ROOT)/flow/$level/tree_constraints.tcl
source $::env(KIT_SET_RC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Read the parasitics of the routed database
# ASAP7 ships one set of extraction rules, so both corners read one file.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# Measure what sign-off would see
# Fanout is left out: sta::max_fanout_violation_count stops the session with
# signal 11 here.
proc misses {} {
  return [list \
    setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}
set report $::env(STAGE_REPORTS)/5_3_eco.rpt
set before [misses]
set out [open $report w]
puts $out "before: $before"
close $out
puts "before: $before"
report_check_types -max_slew -max_capacitance -violators

set block [ord::get_db_block]
# Repair only what would fail sign-off
# Repair with the hold margin when it runs. The partition's route 11 held
# +4.1 ps, and a repair to its 8 ps margin placed 44 hold buffers whose
# incremental routing stopped on DRT-1231 with 782 markers left.
set needed [expr {[dict get $before setup] < 0.0 || [dict get $before hold] < 0.0
  || [dict get $before slew] > 0 || [dict get $before capacitance] > 0}]
if {!$needed} {
  puts "no repair needed"
  write_db $::env(STAGE_OUT)
  exit
}

# Note each cell's place and each net's pins
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [llength [$net getITerms]]
}

# Level edits that repair cannot make, such as clock-net repeaters
# They route their own cells globally and leave global-route estimates in
# place of the extracted parasitics.
# A level's edits script may also set eco_route_iterations and
# eco_antenna_rounds, the router's iterations and antenna rounds here.
set eco_route_iterations 7
set eco_antenna_rounds 3
set edits_script $::env(PROJECT_ROOT)/flow/$level/eco_edits.tcl
if {[file exists $edits_script]} {
  source $edits_script
  puts "level edits: [eco_edits] cells"
}

# Repair
global_route -start_incremental
repair_design
if {[dict get $before setup] < 0.0} {
  repair_timing -setup -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
if {[llength [info procs clear_clamp_nets]]} {
  clear_clamp_nets
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins were added, removed, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "[dict size $touched] nets touched, $rewired wires taken off"

# Route the changes
global_route -end_incremental -congestion_report_file $::env(STAGE_REPORTS)/5_3_eco_congestion.rpt
set drc_report $::env(STAGE_REPORTS)/5_3_eco_drc.rpt
# Detailed routing can stop on DRT-1231 (a pin without an access point) on a
# net that was not touched. The wires of every net on the named pin's cell are
# then taken off and routing runs again, up to four times; after that every
# signal net is routed again on its guides.
proc route_changes {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $::eco_route_iterations -verbose 1} \
      message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set cleared 0
    foreach line [split $log "\n"] {
      if {![string match {*DRT-1231*} $line]} {
        continue
      }
      foreach word [split $line] {
        set inst [$block findInst [file dirname $word]]
        if {[string first / $word] < 0 || $inst eq "NULL"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
        }
        puts "detailed routing stopped on $word: wires of its cell's nets taken off"
      }
    }
    if {!$cleared} {
      break
    }
  }
  puts "incremental detailed routing stopped ($message), routing every signal net again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter $::eco_route_iterations -verbose 1
}
route_changes $drc_report
set round 0
while {$round < $eco_antenna_rounds && [check_antennas]} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter $eco_route_iterations -verbose 1
  incr round
}

set out [open $report a]
puts $out "touched nets: [dict size $touched], wires taken off: $rewired"
close $out

write_db $::env(STAGE_OUT)
