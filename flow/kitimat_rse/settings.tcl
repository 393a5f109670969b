# kitimat_rse flow settings

# Outline
# The die width and height are each 35 um above a multiple of the bump pitch,
# so the supply and ground bump grids can both start within 25 um of every edge.
set bump_pitch 50.0
set bump_pad 20.0
set bump_edge_reach 25.0
set channel_min 4.0
set channel_max 12.0
set south_channel 4.0
set strip_min_height 58.0
set aspect_target 1.4

# Partitions
set partition_master rse_bank
set partition_count 4

# Register files
set staging_master fakeregfile_128x64
set descriptor_master fakeregfile_64x64
set macro_halo 2.0
# Room for cells in front of a pin edge where pairs crowd the row
set macro_alley 10.0
# Band under the north pins that no row, register file or M5 strap enters
# Register files flush with the edge carried their M5 straps up into the
# pins, and run 12 ended with M5 shorts between straps and pins over them.
set north_clearance 1.08

# Crossbar band
# The southern band of the strip has no rows and no M6 straps, so M2, M4 and
# M6 are free there for the beat crossbar and the egress lines.
set crossbar_band 30.0

# Pins
set pin_layer_north M5
set pin_layer_west M4
set pins_header {
  in_valid in_ready in_tile[*] in_coord[*] eg_valid eg_ready eg_tile[*] eg_addr[*]
}
set pins_west {
  clk rst_n pm_off_req pm_off_ack pm_idle tile_done tile_done_id[*]
  pclk preset_n apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] apb_rdata[*] apb_ready apb_slverr
  tck trst_n tms tdi tdo scan_en test_mode scan_in[*] scan_out[*]
}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# Power grid
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m5_macro {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 3.056 -pitch 10.8 -offset 1.0}
set strap_m7_macro {-width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0}
set strap_m8 {-width 1.6 -spacing 1.7333 -pitch 10.0 -offset 2.0}
set strap_m9 {-width 1.6 -spacing 1.7333 -pitch 10.0 -offset 2.0}

# Cells the repair passes leave alone, as the platform bars them to ease congestion
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
# Hold repair after the tree may take the kit's delay cells, which give two to
# three times a small buffer's delay. With buffers only, run 12 took 11,760 hold
# buffers (15% of the top's cells), 1,226 of them in one 60 x 40 um patch
# where detailed routing later left 6,000 markers.
set hold_delay_cells {HB*xp67_ASAP7*}

# Placement and routing layers
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
# The strip's cells fill 23% of its rows after placement (28% with the placer's
# one-site padding) and 26.5% after the tree (scratch run 9). At 0.35 the placer
# packed x = 0 to 350 um to 31-35% a 25 x 20 um bin and left x = 375 to 485 um
# empty. At 0.30 (run 12) the placer still used about 73% of the free area:
# x = 400 to 485 um stayed empty, 20 um bins west of it reached 26 to 57% after
# the tree and its hold buffers, and detailed routing left 23,642 markers in
# two of them. The placer's log of run 12 gave 0.22 as the lowest feasible
# density and 0.248 for 90% use of the free area, so the target is set there.
set place_density 0.24

# Density relief at legalization, ahead of the tree
# Run 14's routing markers gathered where the tree, its hold buffers and timing
# repair had raised the placement's 24% to 31 to 41% of a 20 um bin, over the
# descriptor pool and two staging slot patches. A 10 um bin whose cells fill
# more than 30% of its rows has its cells padded by three sites at each side
# (every other cell by one), so the legalizer moves them into the emptier rows
# around it. Screens at half density over run 14's patches in global placement
# only moved the densest bins to their edges and sent the partitions' hold
# signal across the strip (-255 ps at the tree), so placement has none.
set relief_bin 10.0
set relief_threshold 0.30
set relief_padding 3

# Clock gate clones, ahead of legalization
# Budget, flop clock pin and clock wire in fF, from the SS tables of the
# clone's master (see the clone script)
set clone_gate_pattern ICG*
# The partition clock gates have a trunk of their own
set clone_skip_pattern {partition*.u_clock_gate.u_icg}
set clone_gate_master ICGx5_ASAP7_75t_R
set clone_load_budget 11.0
set clone_pin_cap 0.48
set clone_wire_cap 0.172

# Scan
set scan_flop_map {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
# Chains by clock, in scan port order
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12} pclk {13} tck {14}}
set scan_max_length 1000
set scan_balance_pct 10.0
set scan_no_end_patterns {*stage1*}
