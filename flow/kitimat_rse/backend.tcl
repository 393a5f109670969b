# kitimat_rse clock tree and routing settings

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_leaf_pattern clkbuf_leaf_*
set register_file_clocks {wclk rclk}

# Partition clock gates
# Each partition pin is clocked ahead of the top's registers by the
# partition's own insertion, as its view gives it.
set partition_gate_pattern {partition*.u_clock_gate.u_icg}
# With ICGx4 the four partition pins were the only clock pins over 60 ps at TT
# on run 16's tree (70.2 ps on placement estimates); ICGx8DC gave 54.0 ps.
set partition_gate_master ICGx8DC_ASAP7_75t_R
set partition_arrival_tolerance 20.0
# Trunk from the clock port to the gates: buffer and spacing in um, and the
# buffer that delays the tree or an early gate
set partition_trunk_buffer BUFx24_ASAP7_75t_L
set partition_trunk_step 90.0
set partition_pad_buffer BUFx2_ASAP7_75t_L
set partition_pad_limit 24

# Timing repair margins in ps
set setup_margin 20
set hold_margin 10
# Slew and capacitance margin of the repair on routed estimates, in percent
# At 10%, route 10 of the partition left two pins at 0.342 and 0.330 ns after
# extraction against the slow-corner limit of 0.32 ns: detailed routes ran up to
# 19% slower than the estimate that repair had held to 0.288 ns.
set slew_margin 20
# Hold repair at the top takes more buffers than the default 20% of cells
# allows, because every input port and partition pin is timed against a
# 700 ps tree with 5% derates.
set hold_buffer_percent 40

# Global routing
# At 0.25 the strip's horizontal layers filled to 80-86% at x = 160 to 340 um,
# and the router cleared overflow (23 iterations) by sending leaf clock nets
# and register-file read nets 50 to 100 um south through the crossbar band and
# back: 512 ps of slew at a flop, -1.13 ns setup and -215 ps hold before repair.
# At 0.10 the same placement routes in 6 iterations at -32 ps and -40 ps
# (runs/kitimat_rse_route_1.rst). Placement keeps its own figure.
# On run 12, detailed routing then left 61,591 markers after its first
# iteration, nearly all on M2 to M4 (M2 end-of-line keep-out alone 12,600),
# while global routing had filled M5 to 11% and M7 to 1%. The lower layers
# are derated more, so that global routing lifts long nets to M5 to M7.
set layer_adjustments {M2 0.40 M3 0.30 M4 0.25 M5 0.10 M6 0.10 M7 0.10}
set place_layer_adjustment 0.25
set congestion_iterations 100

# Filler and decap
set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
