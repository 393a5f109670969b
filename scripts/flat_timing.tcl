# Flat timing across both levels

set started [clock seconds]
set failures {}

proc step {text} {
  puts [format "== %4d s  %s" [expr {[clock seconds] - $::started}] $text]
  flush stdout
}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
  flush stdout
}

# Run a script and return what the timer reported meanwhile
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    return -code error "$message\n$text"
  }
  return $text
}

# Fail on the warning and error lines of a captured report
proc refuse_warnings {what text} {
  set lines [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {[llength $lines]} {
    fail "$what: [llength $lines] warnings or errors"
    foreach line [lrange $lines 0 9] {
      puts "    $line"
    }
  }
}

# Name the level that holds a pin
# In a partition run alone its ports stand for the top.
proc level_of {name} {
  if {$::scope eq "partition"} {
    return [expr {[string first / $name] < 0 ? "top" : "partition"}]
  }
  if {[regexp {^(u_bank[0-9]+)/} $name -> bank]} {
    return $bank
  }
  return top
}

# Read the parasitics of the top and of each copy of the partition
proc read_parasitics {} {
  set text [captured {
    if {$::scope eq "flat"} {
      read_spef $::env(FLAT_TOP_SPEF)
      foreach bank $::banks {
        read_spef -path $bank $::env(FLAT_BANK_SPEF)
      }
    } else {
      read_spef $::env(FLAT_BANK_SPEF)
    }
  }]
  refuse_warnings "read_spef" $text
}

# Count the loads on the net of a driver named in a report
# A name that cannot be found counts as loaded, so that it still fails. A
# top-level port reaches its net through its terminal.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  if {[$pin is_top_level_port]} {
    set term [$pin term]
    set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Find the leaf pins inside a partition on the net of one of its pins
# These are the loads of an input pin and the drivers of an output pin.
proc partition_side_pins {pin} {
  set found {}
  set term [$pin term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    return $found
  }
  set prefix "[get_full_name [$pin instance]]/"
  set input [expr {[sta::pin_direction $pin] eq "input"}]
  set pins [[$term net] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [string first $prefix [get_full_name $other]] == 0
        && ($input ? [$other is_load] : [$other is_driver])} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# Apply an exception whose -from or -to names partition pins
# A partition pin is a startpoint or endpoint only while the partition is a
# Liberty view. In the flat netlist it is hierarchical and OpenSTA drops it
# from -from and -to, so the exception is applied -through the pins on its
# net inside the partition instead. Every path through the partition pin
# passes them, and no other path does.
proc partition_exception {command words} {
  set through_of {-from -through -rise_from -rise_through -fall_from -fall_through
    -to -through -rise_to -rise_through -fall_to -fall_through}
  set ends {}
  set rest {}
  set partition_pins 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {![dict exists $through_of $word] || $index + 1 == [llength $words]} {
      lappend rest $word
      continue
    }
    incr index
    set side [expr {[string match *from $word] ? "from" : "to"}]
    set kept {}
    set inside {}
    foreach object [lindex $words $index] {
      if {[catch {sta::object_type $object} type] || $type ne "Pin" || ![$object is_hierarchical]} {
        lappend kept $object
        continue
      }
      incr partition_pins
      set pins [partition_side_pins $object]
      lappend inside {*}$pins
      set names [expr {[llength $pins] ? [join [lmap pin $pins {get_full_name $pin}] {, }] : "no pin inside"}]
      lappend ::exception_pins "    [get_full_name $object] -> $names"
    }
    set choices {}
    if {[llength $kept]} {
      lappend choices [list $word $kept]
    }
    if {[llength $inside]} {
      lappend choices [list [dict get $through_of $word] $inside]
    }
    dict set ends $side $choices
  }

  # OpenSTA reads the calling commands as lists to find the SDC line, so
  # these calls avoid the {*} syntax.
  if {!$partition_pins} {
    return [uplevel #0 [linsert $words 0 ::sta_$command]]
  }

  # Issue one exception for each pairing of what remains at either end
  set from_choices [expr {[dict exists $ends from] ? [dict get $ends from] : [list {}]}]
  set to_choices [expr {[dict exists $ends to] ? [dict get $ends to] : [list {}]}]
  set applied 0
  foreach from $from_choices {
    foreach to $to_choices {
      set command_words [concat $from $rest $to]
      uplevel #0 [linsert $command_words 0 ::sta_$command]
      set shown [lmap word $command_words {
        expr {[regexp {^(-\S+|[0-9.]+)$} $word] ? $word : "<[llength $word] [expr {[llength $word] == 1 ? "object" : "objects"}]>"}
      }]
      lappend ::exception_lines "  $command [join $shown { }]"
      incr applied
    }
  }
  return $applied
}

# Find the closed clock gate in front of a register clock pin
# The search goes back through buffers and inverters only. A clock gate counts
# when the mode holds both its enable (ENA) and its test enable (SE) at 0. The
# answer is the gate, or an empty name and the reason it is not one.
proc closed_gate {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return [list "" "[get_full_name $pin] has no net"]
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      return [list "" "[llength $drivers] drivers on [get_full_name $net]"]
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
      return [list "" "driven by the port [get_full_name $driver]"]
    }
    set inst [$driver instance]
    set cell [get_property $inst ref_name]
    if {[get_property $inst is_clock_gate]} {
      foreach name {ENA SE} {
        set enable [$inst find_pin $name]
        if {$enable eq "NULL"} {
          return [list "" "clock gate [get_full_name $inst] ($cell) has no $name pin"]
        }
        set value [sta::pin_sim_logic_value $enable]
        if {$value ne "0"} {
          return [list "" "clock gate [get_full_name $inst] has $name at '$value'"]
        }
      }
      return [list [get_full_name $inst] ""]
    }
    if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
      return [list "" "driven by [get_full_name $driver] ($cell)"]
    }

    # Step back to the input of the buffer or inverter
    set inputs {}
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {![$other is_pwr_gnd] && [sta::pin_direction $other] eq "input"} {
        lappend inputs $other
      }
    }
    $pins finish
    if {[llength $inputs] != 1} {
      return [list "" "[get_full_name $inst] ($cell) has [llength $inputs] inputs"]
    }
    set pin [lindex $inputs 0]
  }
  return [list "" "more than $depth buffers and inverters before [get_full_name $pin]"]
}

# Write the verdict and leave
# A run without parasitics exits with 2, so that it never reads as a pass.
proc finish {} {
  if {[llength $::failures]} {
    set verdict FAIL
    set status 1
  } elseif {$::no_spef} {
    set verdict DEVELOPMENT
    set status 2
  } else {
    set verdict PASS
    set status 0
  }
  puts $::figures "verdict\t$verdict\t[llength $::failures]"
  foreach text $::failures {
    puts $::figures "failure\t$text"
  }
  close $::figures
  if {$verdict eq "DEVELOPMENT"} {
    puts "DEVELOPMENT RUN without parasitics: $::run is not a pass"
  } else {
    puts "$verdict $::run ([llength $::failures] failures)"
  }
  exit $status
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set scope $::env(FLAT_SCOPE)
set no_spef [expr {$::env(FLAT_NO_SPEF) eq "1"}]
set out_dir $::env(FLAT_OUT)
set run "$scope $mode $corner"
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
file mkdir $out_dir
set figures [open $out_dir/figures.tsv w]
puts $figures "run\t$scope\t$mode\t$corner\t[expr {$no_spef ? "none" : "spef"}]"

# Check the inputs
if {$scope eq "flat"} {
  set netlists [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST)]
  set spefs [list $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF)]
} else {
  set netlists [list $::env(FLAT_BANK_NETLIST)]
  set spefs [list $::env(FLAT_BANK_SPEF)]
}
set inputs [concat $::env(FLAT_LIBS) $netlists [list $::env(FLAT_SDC)]]
if {$no_spef} {
  puts "NOTE $run runs without parasitics, as a development run"
} else {
  lappend inputs {*}$spefs
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}

if {[catch {
  step "$run: libraries"
  suppress_msg 1212
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }

  # Link the top with the partition netlist in every copy
  step "$run: netlists [join $netlists {, }]"
  set top [expr {$scope eq "flat" ? "kitimat_rse" : "rse_bank"}]
  set text [captured {
    foreach netlist $netlists {
      read_verilog $netlist
    }
    link_design -no_black_boxes $top
  }]
  refuse_warnings "link" $text

  if {$scope eq "flat"} {
    foreach bank $banks {
      set inst [sta::find_instance $bank]
      if {$inst eq "NULL"} {
        fail "link: no instance $bank"
        continue
      }
      if {[$inst is_leaf]} {
        fail "link: $bank is the leaf cell [[$inst cell] name], not the partition netlist"
        continue
      }
      set pins [$inst pin_iterator]
      set open {}
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin net] eq "NULL"} {
          lappend open [get_full_name $pin]
        }
      }
      $pins finish
      if {[llength $open]} {
        fail "link: [llength $open] pins of $bank unconnected, [lrange $open 0 4]"
      } else {
        puts "$bank: linked to the [[$inst cell] name] netlist, every pin connected"
      }
    }
  }

  # Stop here when the link failed, since later figures would mislead
  if {[llength $failures]} {
    finish
  }

  # Look for nets with more than one driver
  set shorted {}
  foreach net [get_nets -hierarchical *] {
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] > 1} {
      lappend shorted "[get_full_name $net] ([join [lmap pin $drivers {get_full_name $pin}] {, }])"
    }
  }
  if {[llength $shorted]} {
    fail "link: [llength $shorted] nets have more than one driver"
    foreach line [lrange $shorted 0 9] {
      puts "    $line"
    }
  }

  if {!$no_spef} {
    step "$run: parasitics [join $spefs {, }]"
    read_parasitics
  }

  # Read the mode's constraints
  # Port budgets follow the built tree, so the constraints are read with
  # propagated clocks and after the parasitics.
  step "$run: constraints $::env(FLAT_SDC)"
  set ::clock_tree_built 1
  set exception_lines {}
  set exception_pins {}
  if {$scope eq "flat"} {
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
      rename ::$command ::sta_$command
      proc ::$command {args} "partition_exception $command \$args"
    }
  }
  set here [pwd]
  cd $::env(PROJECT_ROOT)
  if {[catch {captured {source $::env(FLAT_SDC)}} text]} {
    fail "constraints: [lindex [split $text \n] 0]"
    puts $text
  } else {
    refuse_warnings "constraints" $text
  }
  cd $here

  # Report the exceptions moved off partition pins
  if {[llength $exception_lines]} {
    puts "exceptions on partition pins, applied through the pins inside:"
    puts [join $exception_lines \n]
    puts [join $exception_pins \n]
  }
  if {![llength [all_clocks]]} {
    fail "constraints: no clock defined"
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The line memories have a typical view only, and the partition's own
  # constraints derate them twice. The top's constraints never meet them, so
  # the flat run applies that derate itself.
  if {$scope eq "flat"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
  }

  # Read the parasitics again and check the annotation
  # Once the constraints have asked for an arrival, the timer keeps reduced
  # net models that miss a port load set after the first reading.
  if {!$no_spef} {
    step "$run: parasitics again, annotation"
    read_parasitics
    set text [captured {
      report_parasitic_annotation -report_unannotated
    }]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      fail "annotation: cannot read report_parasitic_annotation"
    } else {
      puts "annotation: $bare unannotated and $partial partially unannotated drivers"

      # Skip drivers without a load
      # A net that reaches no load has no entry in the SPEF file (test_mode in
      # the partition alone), so only loaded nets must be annotated. A listed
      # driver that is not found here still counts as loaded.
      set section ""
      set loaded {}
      set unloaded {}
      set partial_names {}
      foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
          set section [expr {$partially eq "" ? "bare" : "partial"}]
        } elseif {[regexp {^ (\S+)} $line -> name]} {
          if {$section eq "partial"} {
            lappend partial_names $name
          } elseif {[load_count $name] == 0} {
            lappend unloaded $name
          } else {
            lappend loaded $name
          }
        }
      }
      if {[llength $unloaded]} {
        puts "annotation: skipped [llength $unloaded] of them, which drive no load: [join [lrange $unloaded 0 9] {, }]"
      }
      set loaded_count [expr {$bare - [llength $unloaded]}]
      puts $figures "annotation\t$loaded_count\t$partial\t[llength $unloaded]"
      if {$loaded_count + $partial > 0} {
        fail "annotation: $loaded_count loaded drivers unannotated, $partial partially"
        foreach name [lrange [concat $loaded $partial_names] 0 9] {
          puts "     $name"
        }
      }
    }
  }

  # Look for unclocked registers and unconstrained endpoints
  step "$run: check_setup"
  set unclocked {}
  set unconstrained {}
  foreach finding [sta::check_timing_cmd 0 0 0 1 1 0 0] {
    set message [lindex $finding 0]
    set names [lrange $finding 1 end]
    if {![regexp {^Warning: There (?:is|are) (\d+) (unclocked|unconstrained) } $message -> count kind]
        || $count != [llength $names]} {
      fail "check_setup: cannot read '$message'"
      continue
    }
    if {$kind eq "unclocked"} {
      lappend unclocked {*}$names
    } else {
      lappend unconstrained {*}$names
    }
  }

  # Add register clock pins held at a constant
  # check_setup leaves these out, and a closed clock gate shows up this way.
  set clock_pins [all_registers -clock_pins]
  if {![llength $clock_pins]} {
    fail "check_setup: no register clock pins found"
  }
  foreach pin $clock_pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1 X}} {
      fail "check_setup: logic value '$value' of [get_full_name $pin] not understood"
    } elseif {$value ne "X" && ![llength [get_property $pin clocks]]} {
      lappend unclocked [get_full_name $pin]
    }
  }

  # Sort the unclocked registers
  # A register behind a clock gate that the mode holds closed gets no clock
  # edge at all and counts as stopped. Any other unclocked register fails, and
  # those held at a constant fail on a line of their own.
  set stopped {}
  set gates {}
  set others {}
  set held {}
  foreach name [lsort -unique $unclocked] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend others "$name: not found"
      continue
    }
    lassign [closed_gate $pin] gate reason
    if {$gate ne ""} {
      dict set stopped [get_full_name [$pin instance]] $gate
      dict incr gates $gate
    } elseif {[sta::pin_sim_logic_value $pin] eq "X"} {
      lappend others "$name: $reason"
    } else {
      lappend held "$name: $reason"
    }
  }

  # Sort the unconstrained endpoints
  # An endpoint on a stopped register is stopped as well, and so is one whose
  # every startpoint is a stopped register, since nothing is launched towards
  # it in this mode (the crossbar's read registers behind the issue registers).
  set own_ends {}
  set fed_ends {}
  set open_ends {}
  foreach name $unconstrained {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
      lappend open_ends $name
      continue
    }
    if {[dict exists $stopped [get_full_name [$pin instance]]]} {
      lappend own_ends $name
      continue
    }
    set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
    set fed [expr {[llength $starts] > 0}]
    foreach start $starts {
      if {[$start is_top_level_port] || ![dict exists $stopped [get_full_name [$start instance]]]} {
        set fed 0
        break
      }
    }
    if {$fed} {
      lappend fed_ends $name
    } else {
      lappend open_ends $name
    }
  }

  # Report the stopped registers and their gates
  # The examples are the gates in front of the most registers.
  set examples {}
  foreach {gate count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $gates] 0 7] {
    lappend examples $gate
  }
  puts $figures [join [list stopped [dict size $stopped] [dict size $gates] [llength $own_ends] [llength $fed_ends] \
    [join $examples ,]] \t]
  if {[dict size $stopped]} {
    puts "stopped clocks: [dict size $stopped] registers behind [dict size $gates] clock gates held closed, for example\
      [join [lmap gate $examples {format "%s (%d)" $gate [dict get $gates $gate]}] {, }]"
    puts "stopped clocks: [llength $own_ends] unconstrained endpoints on these registers and [llength $fed_ends]\
      launched only from them"
    foreach name [lrange [concat $own_ends $fed_ends] 0 4] {
      puts "    $name"
    }
  } else {
    puts "stopped clocks: none"
  }
  if {[llength $others]} {
    fail "unclocked registers: [llength $others] not behind a closed clock gate"
    foreach line [lrange $others 0 9] {
      puts "    $line"
    }
  }
  if {[llength $held]} {
    fail "constant clocks: [llength $held] register clock pins held by no closed clock gate"
    foreach line [lrange $held 0 9] {
      puts "    $line"
    }
  }
  if {[llength $open_ends]} {
    fail "check_setup: [llength $open_ends] unconstrained endpoints"
    foreach name [lrange $open_ends 0 9] {
      puts "    $name"
    }
  }

  set reference [mean_clock_arrival clk]
  puts [format "port budgets on clk count from a mean register arrival of %.1f ps" $reference]
  puts $figures [format "budget_reference\tclk\t%.1f" $reference]

  if {"timing" in $::env(FLAT_REPORTS)} {
    # Take the worst path to every endpoint
    # An endpoint counts once, in the class of its worst path: inside one
    # partition, across the partition boundary, or inside the top.
    set classes [concat partition boundary top $banks]
    set worst_count $::env(FLAT_WORST_PATHS)
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      step "$run: $check paths"
      foreach class $classes {
        set wns($class) {}
        set tns($class) 0.0
        set violators($class) 0
        set endpoints($class) 0
        set ranked($class) {}
      }
      foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        set start [get_full_name [get_property $end startpoint]]
        set pin [$end pin]
        set end_pin [get_full_name $pin]
        set from [level_of $start]
        set to [level_of $end_pin]
        if {$from ne $to} {
          set class boundary
        } elseif {$from ne "top"} {
          set class partition
        } else {
          # A path between top registers can still pass through a partition (line_ready to hold).
          # The path lists its pins from the endpoint back to the clock source.
          set class top
          set path_pins [lmap path_pin [[$end path] pins] {get_full_name $path_pin}]
          set first [lsearch -exact $path_pins $start]
          if {$first < 0} {
            set first [llength $path_pins]
          }
          foreach name [lrange $path_pins 0 [expr {$first - 1}]] {
            if {[level_of $name] ne "top"} {
              set class boundary
              break
            }
          }
        }
        set groups [list $class]
        if {$class eq "partition" && $from in $banks} {
          lappend groups $from
        }
        foreach group $groups {
          incr endpoints($group)
          if {$wns($group) eq "" || $slack < $wns($group)} {
            set wns($group) $slack
          }
          if {$slack < 0} {
            incr violators($group)
            set tns($group) [expr {$tns($group) + $slack}]
          }
        }
        lappend ranked($class) [list $slack $pin]
      }

      # Record each class and report its worst paths
      set report $out_dir/worst_$check.rpt
      close [open $report w]
      foreach class $classes {
        set shown [expr {$wns($class) eq "" ? "-" : [format %.1f $wns($class)]}]
        puts $figures [format "slack\t%s\t%s\t%s\t%.1f\t%d\t%d" $check $class $shown $tns($class) \
          $violators($class) $endpoints($class)]
        if {$class in $banks} {
          continue
        }
        if {$endpoints($class)} {
          puts [format "  %-5s %-9s WNS %9s ps  TNS %12.1f ps  %6d of %6d endpoints violating" \
            $check $class $shown $tns($class) $violators($class) $endpoints($class)]
        }
        foreach entry [lrange [lsort -real -index 0 $ranked($class)] 0 [expr {$worst_count - 1}]] {
          report_checks -path_delay $side -to [lindex $entry 1] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report
        }
      }

      # Judge the slack of the flat design
      # A partition run alone only gives the reference for the flat figures.
      set all_wns {}
      set all_tns 0.0
      set all_violators 0
      foreach class {partition boundary top} {
        if {$wns($class) ne "" && ($all_wns eq "" || $wns($class) < $all_wns)} {
          set all_wns $wns($class)
        }
        set all_tns [expr {$all_tns + $tns($class)}]
        incr all_violators $violators($class)
      }
      if {$all_wns eq ""} {
        fail "$check: no endpoint timed"
      } elseif {$all_wns < 0 && $scope eq "flat"} {
        fail [format "%s slack %.1f ps, TNS %.1f ps, %d endpoints violating" $check $all_wns $all_tns $all_violators]
      }
    }
  }

  if {"clock" in $::env(FLAT_REPORTS)} {
    step "$run: clock arrivals"
    source [file join $::env(PROJECT_ROOT) scripts clock_report.tcl]
  }
} message]} {
  fail "stopped: [lindex [split $message \n] 0]"
  puts $message
}

step "$run: done"
finish
