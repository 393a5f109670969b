# rse_bank clock tree and routing settings

# Layers
set min_clock_layer M2

# Clock tree
# SLVT buffers and the M5 wire estimate keep insertion as low as the gating
# allows. The top must clock the partition pin ahead of its own registers by
# this insertion, which LVT buffers put at 341 ps.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_leaf_pattern clkbuf_leaf_*

# Timing repair margins in ps
# Flat timing can read hold inside a partition a few ps worse than the
# partition alone.
set setup_margin 20
set hold_margin 8
# Slew and capacitance margin of the repair on routed estimates, in percent
# At 10%, route 10 of the partition left two pins at 0.342 and 0.330 ns after
# extraction against the slow-corner limit of 0.32 ns: detailed routes ran up to
# 19% slower than the estimate that repair had held to 0.288 ns.
set slew_margin 20

# Global routing
# At 0.15 global routing passed every layer at 10 to 44% use and left detailed
# routing thousands of markers; at 0.35 it converges in five iterations and
# moves wire from M2 and M3 to M4 and M5 (runs/rse_bank_route_1.rst, route 8).
set layer_adjustment 0.35
set congestion_iterations 100

# Filler and decap
set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
