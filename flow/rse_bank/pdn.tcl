# rse_bank power grid

source $::env(PROJECT_ROOT)/flow/rse_bank/settings.tcl

read_db $::env(BANK_IN)

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the cell grid with block pins on M6
# The M5 straps run to the die edges: ended at the core's edge, they left the
# rail on the core's north edge without vias, and route 9's sign-off read 2.0%
# of ground drop in the top row.
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the memory supply pins on M4 to the M5 straps above them
define_pdn_grid -name memories -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Keep the block supply pins on M6 alone
# pdngen also makes pins where the M1 and M2 rails meet the west and east die edges.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $grid_pin_layer} {
        odb::dbBox_destroy $box
      }
    }
  }
}

# Stop on any instance that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BANK_OUT)
