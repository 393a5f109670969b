kitimat_rse routing 10
======================

Run 19 is the first layout of the RTL with the core reset port repair (8f7a39c), and route 13 the partition beside it.
This machine had no earlier build, so both levels were built from an empty build folder by the flow's own targets
(``make bank-gds``, ``make top-place``, ``make top-route``) in the project's checkout, with 8 threads a stage except
the detailed routing of both levels (14 threads). The partition's RTL did not change, and route 13 is the partition's
flow run again; its detailed routing moved from 8 to 14 threads at 01bb2ea. The top's stage inputs are those of
8f7a39c and later commits, which changed no flow script.

Partition, route 13
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route 12
     - route 13
   * - markers after detailed iterations
     - 11,522 / 1,461 / 1,001 / 52 / 1 / 1 / 0
     - 11,856 / 1,524 / 984 / 56 / 1 / 1 / 0
   * - detailed routing
     - 8,577 s on 8 threads, loaded
     - 5,644 s on 14 threads (a CI run of 29 minutes beside it)
   * - ECO stage on extracted parasitics
     - setup +59.0 ps, hold +3.7 ps, nothing repaired
     - setup +48.8 ps, hold +2.8 ps, no slew or capacitance miss, nothing repaired
   * - mean insertion at the flops (views)
     - 239 ps at SS, 160 ps at FF (route 11)
     - 241.3 ps at SS, 161.7 ps at FF
   * - sign-off
     - SIGNOFF PASS, 29 checks, +44.2 / +3.7 ps
     - SIGNOFF PASS, 29 checks, +34.6 / +2.8 ps

Stage times (``build/rse_bank/logs/runtime.txt``): synthesis 149 s, floorplan 15 s, scan swap 1 s, power grid 42 s,
global placement 148 s, scan stitch 2 s, legalization 48 s, tree 145 s, global route 1,060 s, detailed route 5,644 s,
ECO 70 s, finishing 100 s.

``signoff run -j 6 signoff/rse_bank.toml --out build/signoff_whole/rse_bank`` (1,298 s, beside the top's tree and
global route) ended::

   PASS  slack        36 of 36 items passed   (+34.6 ps setup, line_ready to u_fifo.hold; +2.8 ps hold)
   PASS  clocks       10 of 10 items passed   (port registers within 28.0 ps of the mean at SS; slew 44.6 ps)
   PASS  electrical   13 of 13 items passed   (worst slew 299.1 ps against 320 ps)
   PASS  routing      6 of 6 items passed     (0 of 36,206 nets open, 0 shorts)
   PASS  ir           2 of 2 items passed     (0.31% and 0.37% against 0.4%)
   PASS  power        3 of 3 items passed     (40.71 mW, workload, SS)
   PASS  drc, lvs, gatesim (22 of 22), bench (14 of 14), coverage, mutants
   SIGNOFF PASS rse_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The router's result is again not repeated marker for marker, and hold in the partition is 0.9 ps thinner than on
route 12. Flat timing has found hold inside a partition 4 to 6 ps worse than alone on earlier runs, so the flat check
on this data is the one to read.

.. image:: ../doc/images/rse_bank_routed_route13.png
   :width: 250
   :alt: rse_bank route 13, routed and filled

Route 13 routed and filled (``scripts/layout_picture.py`` on ``6_final.def``).

Top, run 19
-----------

Stage times (``build/kitimat_rse/logs/runtime.txt``): synthesis 201 s, floorplan 20 s, scan swap 4 s, power grid
303 s, global placement 248 s, scan stitch 5 s, legalization 618 s, tree 831 s, global route 2,786 s.

The placed top (ideal clocks, ``reports/3_timing.rpt``) read -16.2 ps setup on the core reset's fanout to the pool's
``queued`` registers and +7.8 ps hold. The tree stage balanced the partition pins to route 13's views as on run 18::

   partition[0].u_clock_gate.u_icg: lead off its insertion by 14.2 ps at SS and -13.9 ps at FF
   partition[1].u_clock_gate.u_icg: lead off its insertion by 14.5 ps at SS and -13.8 ps at FF
   partition[2].u_clock_gate.u_icg: lead off its insertion by 7.5 ps at SS and -15.6 ps at FF
   partition[3].u_clock_gate.u_icg: lead off its insertion by 7.7 ps at SS and -15.4 ps at FF
   worst slack max 5.86, worst slack min 3.95 (2,048 hold buffers)

Global routing ended with no overflow, and after its repair (1,148 slew buffers in 702 nets, 4 setup buffers, 204
hold buffers) read +20.3 ps setup and +3.4 ps hold on global-route estimates (run 18: +19.28 and +6.83 ps).

Detailed routing on 14 threads wrote its checkpoint after iteration 2 (4,372 s, ``logs/5_2_route_checkpoint.log``)::

   iteration 0   24,167 markers
   iteration 1    3,781 markers
   iteration 2    2,190 markers   (run 18: 2,213 at its checkpoint, 4,427 s)

The second session read the checkpoint and routed to the end (4,045 s, ``logs/5_2_route.log``), 8,417 s in all
against run 18's 8,254 s::

   iterations 0 to 2 (incremental on the checkpoint)   2,038 markers each
   iterations 3 to 8                                    129 / 64 / 53 / 49 / 49 / 0
   antennas: 0 net and 0 pin violations
   detailed routing: 0 markers left

ECO, marker repair, threshold-voltage swaps and finishing
--------------------------------------------------------

``make top-gds`` at 03701c0 (2026-12-25 16:23 UTC, 14 threads for the ECO and the repair, 8 for the rest) took run 19
from ``5_2_route.odb`` through the flow's last four stages with no script changed since run 18. Stage times
(``logs/runtime.txt``): ECO 7,521 s, marker repair 1,559 s, threshold-voltage swaps 173 s, finishing 247 s.

The ECO read the extracted routing with route 13's slow and fast views (``reports/5_3_eco.rpt``,
``logs/5_3_eco.log``)::

   before: setup -38.8 hold -13.1 slew 168 capacitance 0
   level edits: 87 cells                     (87 slew repeaters of flow/kitimat_rse/eco_edits.tcl: 168 slew misses to 0)
   repair_design: no net left to repair
   setup: 23 endpoints, 12 cells resized (5 up, 7 to another threshold voltage), 2 pin swaps, then +2.95 ps
   hold: 481 endpoints from -13.1 ps, 209 hold buffers, then +10.0 ps on the repair's estimate
   touched nets: 1,216

Its clock report (``reports/5_3_eco_clock.rpt``) puts the latest partition clock pin 258.9 ps ahead of the mean of the
top's registers on the extraction (737.3 ps against 478.4 ps), 17.6 ps more than route 13's insertion of 241.3 ps; no
clock net was over its slew limit, so the edits left the tree as the tree stage built it.

Its detailed routing stopped once on DRT-1231 (``u_sched1.window[4].stored[14]$_DFF_P_/D`` without an access point, a
net that the ECO had not touched), in the third iteration, as run 18's third ECO did. The stage took the wires off that
cell's nets and routed again: 4,815 / 492 / 371 / 231 markers in the first four iterations, then 230 from the eleventh
to the seventeenth, and no antenna violation. The 230 markers (89 shorts, 62 end-of-line keep-outs, 46 metal spacings,
28 cut spacings, 5 others) went to the repair stage, whose new router session read 14 of them in its first,
incremental step and cleared those in one rip-up step (``reports/5_4_repair.rpt``)::

   markers left by the ECO: 230
   markers read by the first, incremental step: 14
   markers after 1 steps that rip up around markers: 0

The threshold-voltage stage (``reports/5_5_vt.rpt``) swapped 32 cells: 3 for slew (``AO22x2`` drivers at up to
361.4 ps), 14 egress clock gates and clones to SLVT, which brought the port registers from 64.5 ps to 60.8 ps of their
mean (its own walk, 1,252 registers, against sign-off's 62.5 ps scaled to 66.9 ps in that session), and 15 cells on two
setup paths (to ``scan_out[43]`` and to ``u_staging.u_stage5.u_macro/waddr_in[5]``)::

   before: setup -13.53 hold 4.66 slew 3
   after:  setup 2.98 hold 4.66 slew 0

The finishing stage's report (``reports/6_final_timing.rpt``, slow and fast corners in one session, the stage's own
SPEF files) reads +0.75 ps setup and +4.66 ps hold, with no negative slack in total.

.. image:: ../doc/images/kitimat_rse_routed_run19.png
   :width: 600
   :alt: kitimat_rse routed, run 19

Run 19 routed and filled (``scripts/layout_picture.py`` on ``6_final.def``, with OUTLINE, M1, M7 to M9, V7 and V8
hidden): the top's logic strip in the north and the four partitions below it.
