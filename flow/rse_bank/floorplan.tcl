# rse_bank floorplan

source $::env(PROJECT_ROOT)/flow/rse_bank/settings.tcl

# Read the kit and the netlist
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BANK_MACRO_LEF)
source $::env(PROJECT_ROOT)/flow/rse_bank/views.tcl
read_verilog $::env(BANK_IN)
link_design rse_bank

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the outline
# The core spans the full width, so the macros stand flush with the west and
# east edges. It is one row short of the die at the south and north, because
# pdngen cannot place a via on a rail that lies on the die edge.
set core_top [expr {$die_height - $core_inset_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset_y $die_width $core_top]
source $::env(KIT_MAKE_TRACKS)

# Place the line memories
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  error "expected 4 $macro_master instances, found [llength $macros]"
}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
# Put the macros' M4 pins on the M4 tracks
# The pins sit on the track pitch from the macro's origin, and with the origin
# off that pitch the detailed router found no path into the west macros' pins
# (DRT-0255 after DRT-0418 on every memory pin).
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set pin_track [expr {[lindex [$m4_grid getGridPatternY 0] 2] / double($dbu)}]

dict for {beat slot} $macro_slots {
  lassign $slot column row orient
  set matches [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "(^|\[./\])u_ram${beat}(\[./\]|$)"]
  if {[llength $matches] != 1} {
    error "beat $beat: expected one macro under u_ram$beat, found '$matches'"
  }
  set name [lindex $matches 0]
  set x [expr {$column eq "west" ? 0.0 : $die_width - $macro_width}]
  set y [expr {$pin_track * ceil(($core_inset_y + ($row eq "south" ? 0.0 : $macro_height + $macro_gap_y)) / $pin_track - 1e-6)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "macro u_ram$beat: $name at ($x, $y) $orient"
}

# Cut rows around the macros and insert taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Thin out the cells where the port band meets the macro columns
# Routes between the band and the logic column turn around the macros' top
# corners beside their pin edges, and global routing overflowed there with the
# band rows above the macros 95% full.
set macro_top [tcl::mathfunc::max {*}[lmap inst $macros {expr {[[$inst getBBox] yMax] / double($dbu)}}]]
foreach {low high} [list 0.0 [expr {$macro_width + $corner_width}] \
    [expr {$die_width - $macro_width - $corner_width}] $die_width] {
  create_blockage -region [list $low $macro_top $high [expr {$macro_top + $corner_rise}]] -max_density $corner_density
}
foreach {low high} [list $macro_width [expr {$macro_width + $corner_width}] \
    [expr {$die_width - $macro_width - $corner_width}] [expr {$die_width - $macro_width}]] {
  create_blockage -region [list $low [expr {$macro_top - $corner_depth}] $high $macro_top] -max_density $corner_density
}

# Place the wide data pins on the north edge
# Group j holds beat_data byte j followed by line_data bytes 4j to 4j+3, so
# both buses run west to east in the byte-lane order of the top.
set north {}
for {set group 0} {$group < 16} {incr group} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend north "beat_data\[[expr {8 * $group + $bit}]\]"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend north "line_data\[[expr {32 * $group + $bit}]\]"
  }
  if {$group == 7} {
    lappend north {*}$pins_centre
  }
}

# Keep the pins over the logic column and off the tracks of the M5 straps
# Pins above the macro columns pulled the egress line registers and their
# read logic across the macros' top corners, where global routing overflowed.
# A pin in line with a strap could be reached only around the strap's end.
set pin_low [expr {$macro_width + $macro_halo}]
set pin_high [expr {$die_width - $macro_width - $macro_halo}]
set strap_width [dict get $strap_m5 -width]
set strap_step [expr {$strap_width + [dict get $strap_m5 -spacing]}]
set strap_pitch [dict get $strap_m5 -pitch]
# pdngen centres each strap on its offset, the ground strap first and the
# power strap one step later. A strap wider than 0.024 um needs 0.072 um to
# its neighbour (the M5 spacing table), and the pin is 0.024 um wide. With the
# strap taken as starting at its offset and 0.04 um of spacing, route 9 left
# eleven pins 0.048 um from a ground strap, where the router could not meet the
# rule (three of them shorted to the strap).
set clearance [expr {0.072 + 0.012}]
set usable {}
foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_north]] getGridX] {
  set x [expr {$track / double($dbu)}]
  if {$x < $pin_low || $x > $pin_high} {
    continue
  }
  set phase [expr {fmod($x - [dict get $strap_m5 -offset] + $strap_width / 2, $strap_pitch)}]
  set free 1
  foreach edge [list 0.0 $strap_step $strap_pitch] {
    if {$phase > $edge - $clearance && $phase < $edge + $strap_width + $clearance} {
      set free 0
    }
  }
  if {$free} {
    lappend usable $x
  }
}

# Spread the pins evenly over the free tracks
set step [expr {double([llength $usable] - 1) / ([llength $north] - 1)}]
set pin_length 0.2
set index 0
foreach pin $north {
  set x [lindex $usable [expr {int(round($index * $step))}]]
  place_pin -pin_name $pin -layer $pin_layer_north -location [list $x [expr {$die_height - $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  incr index
}
puts "placed [llength $north] pins on the north edge"

# Place the narrow pins on the sides next to the port band
set reach_low [expr {$die_height - $pin_side_reach}]
set_io_pin_constraint -pin_names $pins_west -region "left:$reach_low-$die_height"
set_io_pin_constraint -pin_names $pins_east -region "right:$reach_low-$die_height"
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north -min_distance 2 -min_distance_in_tracks

# Gather the port registers and the egress line buffer into the north band
# The band is rounded to whole rows. Global placement keeps its members inside.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band_low [expr {$core_top - ceil($band_height / $row_height - 1e-6) * $row_height}]

# Find the registers next to the ports
set band_members {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk scan_en test_mode}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend band_members $inst
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      # Walk back through the output inverter or buffer to the register
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        set driver_net [$input getNet]
        if {$driver_net eq "NULL"} {
          continue
        }
        foreach driver [$driver_net getITerms] {
          if {[$driver isOutputSignal] && [regexp {^(DFF|SDF)} [[[$driver getInst] getMaster] getName]]} {
            lappend band_members [$driver getInst]
          }
        }
      }
    }
  }
}

# Add the registers of the egress line buffer
foreach inst [$block getInsts] {
  foreach pattern $band_patterns {
    if {[string match $pattern [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend band_members $inst
      break
    }
  }
}

# Add the read logic between the line buffer's entries and its output registers
# Left outside, it stood below the band, and each of the 512 output bits
# crossed the band's edge five times (four entries down, one result up), which
# overflowed global routing along the edge.
set frontier {}
foreach inst $band_members {
  if {[string match $read_pattern [$inst getName]]} {
    lappend frontier $inst
  }
}
set read_cells 0
for {set depth 0} {$depth < $read_depth && [llength $frontier]} {incr depth} {
  set next {}
  foreach inst $frontier {
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {[regexp {^(DFF|SDF|ICG|TIE)} [[$cell getMaster] getName]] || [[$cell getMaster] isBlock]} {
        continue
      }
      if {$cell ni $band_members} {
        lappend band_members $cell
        lappend next $cell
        incr read_cells
      }
    }
  }
  set frontier $next
}
puts "port band: $read_cells cells of the line buffer's read logic"
set band_members [lsort -unique $band_members]

# Create the band region
# Over the logic column the band reaches band_column_depth further down. In
# route 7 the band's members filled its 20 um at the placement density and the
# tree and its hold buffers then took the rows to 85 to 100% (60% in the
# column below), where global routing at a realistic layer derating overflowed
# and detailed routing left thousands of markers.
set region [odb::dbRegion_create $block port_band]
odb::dbBox_create $region 0 [expr {int(round($band_low * $dbu))}] [expr {int(round($die_width * $dbu))}] \
  [expr {int(round($core_top * $dbu))}]
set column_low [expr {$band_low - ceil($band_column_depth / $row_height - 1e-6) * $row_height}]
odb::dbBox_create $region [expr {int(round($pin_low * $dbu))}] [expr {int(round($column_low * $dbu))}] \
  [expr {int(round($pin_high * $dbu))}] [expr {int(round($band_low * $dbu))}]
set group [odb::dbGroup_create $region port_band]
foreach inst $band_members {
  $group addInst $inst
}
puts "port band: [llength $band_members] cells above y = $band_low um, above y = $column_low um over the logic column"

write_db $::env(BANK_OUT)
