# rse_bank flow settings

# Cells
# Synthesis also excludes the scan flops, which repair may size from here on.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}

# Outline
set die_width 110.376
set die_height 189.0
set core_inset_y 0.27
set utilization_target 54.0

# Line memories
set macro_master fakeram_256x128
set macro_halo 2.0
# Gap between the two macros of a column, four M4 tracks
# Abutted, the north macro's lowest pin (rd_out[0], 0.048 um above its edge)
# stood 0.048 um from the south macro's M4 obstruction, and the M4 table asks
# 0.072 um beside wide metal: route 10 kept one marker at each column's joint.
set macro_gap_y 0.192
# Beat k lives in u_ram<k>. The west column is mirrored so that every macro faces the logic column.
set macro_slots {
  0 {west north MY}
  1 {west south MY}
  2 {east south R0}
  3 {east north R0}
}

# Port band
set band_height 20.0
# The band's further depth over the logic column
set band_column_depth 10.0
# Corners where the band meets the macro columns, held at a quarter density
set corner_width 8.0
set corner_depth 10.0
set corner_rise 6.0
set corner_density 25
set band_patterns {u_fifo.*}
# Output registers of the line buffer, whose read logic joins the band
set read_pattern {u_fifo.line_*}
set read_depth 4

# Pins
set pin_layer_north M5
set pin_layer_side M4
set pin_side_reach 20.0
set pins_west {
  beat_valid beat_index[*] beat_line[*] beat_tag[*] beat_fmt beat_ranks[*] hold
  scan_en test_mode scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
}
set pins_east {
  line_valid line_ready line_index[*] line_tag[*] bist_start bist_done bist_fail
  scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
}
set pins_centre {clk rst_n}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0

# Power grid
set grid_pin_layer M6
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Placement and routing layers
set min_routing_layer M2
set max_routing_layer M5
set place_density 0.60

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 8
set scan_max_length 1000
set scan_balance_pct 10.0
set scan_no_end_patterns {*reset_sync.stage1*}
set scan_clock clk
