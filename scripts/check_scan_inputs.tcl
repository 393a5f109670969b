# Partition scan input check

# Check the inputs
foreach name {CHECK_DB CHECK_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
set db_file $::env(CHECK_DB)
foreach file [concat [list $db_file] $::env(CHECK_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

# Read the cell functions and the database
puts "reading [llength $::env(CHECK_LIBS)] Liberty files"
suppress_message STA 1212
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
puts "checking $db_file"
read_db $db_file
set block [ord::get_db_block]

# Scan flops
# SDFH and SDFL take SI when SE is 1 and D when SE is 0 (the kit's next_state).
set scan_flop_pattern {^SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+$}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Return buffer, inverter or nothing for a master, from its Liberty function
proc transparency {master} {
  set name [$master getName]
  if {[info exists ::transparency($name)]} {
    return $::transparency($name)
  }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    }
  }
  set kind ""
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set ports [get_lib_pins -quiet */$name/[lindex $outputs 0]]
    if {[llength $ports] == 0} {
      error "$name/[lindex $outputs 0] has no Liberty pin"
    }
    set function [string map {{ } {} ( {} ) {}} [[lindex $ports 0] function]]
    set input [lindex $inputs 0]
    if {$function eq $input} {
      set kind buffer
    } elseif {$function eq "!$input"} {
      set kind inverter
    }
  }
  set ::transparency($name) $kind
  return $kind
}

# Return the output pin of an instance
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the input pin of a one-input cell
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the scan ports
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  fail "input: no scan_en port"
  exit 1
}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $scan_inputs] == 0} {
  fail "input: no scan_in ports"
  exit 1
}

# Trace each scan input forward through buffers and inverters
set scan_flops {}
foreach port_name $scan_inputs {
  set net [[$block findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    fail "$port_name: unconnected"
    continue
  }
  set pending [list $net]
  set seen {}
  set loads 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $port_name} {
        fail "$port_name: reaches port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[transparency $master] ne ""} {
        set out [output_of $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } elseif {[regexp $scan_flop_pattern [$master getName]] && $pin eq "SI"} {
        lappend scan_flops $inst
        incr loads
      } else {
        fail "$port_name: reaches [$inst getName]/$pin ([$master getName])"
      }
    }
  }
  if {$loads == 0} {
    fail "$port_name: reaches no scan input"
  } else {
    puts "$port_name: $loads scan-flop scan input[expr {$loads == 1 ? {} : {s}}]"
  }
}

# Trace each flop's scan enable back to scan_en through buffers only
set enabled 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  set hops 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $hops < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [transparency [[$driver getInst] getMaster]] ne "buffer"} {
      break
    }
    set net [[input_of [$driver getInst]] getNet]
    incr hops
  }
  if {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} {
    incr enabled
  } else {
    fail "[$inst getName]/SE: not driven from scan_en through buffers"
  }
}
puts "[llength $scan_flops] scan inputs reached, $enabled with their scan enable from scan_en"

# Result
if {$failures} {
  puts "FAIL scan inputs: $failures findings"
  exit 1
}
puts "PASS scan inputs: every scan_in port reaches only scan inputs of scan flops whose scan enable is scan_en"
