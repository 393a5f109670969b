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

Own checks on run 19's final data
---------------------------------

The project's own checks of ``make signoff`` ran at 03701c0 (clean tree) on run 19's and route 13's final databases,
netlists, SPEF files and scan chain lists, with the variables that ``make signoff`` passes (``SIGNOFF_FINAL_DATA`` in
``flow/signoff.mk``), one after another through ``scripts/run_steps.sh``, beside the top's first sign-off run below::

   step                 verdict   seconds
   flat-timing          PASS         1029
   clock-report         PASS          440
   clamp-check          PASS           14
   layout-check         PASS            7
   upf-check            PASS           28
   scan-input-check     PASS           15
   sim-scan             PASS          550
   sim-power-off        PASS          279
   sim-reset            PASS          125
   total                PASS         2487

Flat timing (``build/flat/flat_timing.txt``) passes all ten runs, the off mode included, which failed on run 18's final
data::

   mode  corner class       setup WNS   hold WNS   (ps, worst of the class)
   func  slow   partition      +188.8      +20.4
   func  slow   boundary        +17.0      +71.9
   func  slow   top             +11.6      +21.1
   func  fast   partition      +645.0       +2.2
   func  fast   boundary       +226.3       +0.3
   func  fast   top            +250.2       +4.7
   off   slow / fast            no violating endpoint; 116 registers behind 19 clock gates held closed counted as
                                stopped, with the 74 endpoints on them and the 130 launched only from them

Hold inside the partition copies at the fast corner is +2.2 to +2.6 ps flat against +2.8 ps alone (0.2 to 0.6 ps
worse), and the boundary's hold at the fast corner is +0.3 ps, the thinnest figure of the run. The clock report
(``build/flat/clock_report.txt``) puts the partition clock pins within 30 ps of the top's flops at both corners:
offsets of -8.5 to -1.8 ps at SS and +15.7 to +23.8 ps at FF (run 18: -23.9 to +0.1 and +4.4 to +26.0 ps).

The top's sign-off
------------------

A first whole run at 03701c0, beside the own checks above, was stopped by hand after 45 minutes, with the drc and
routing checks still running, so that the run of record would write run 19's figures into ``runs/signoff.csv``
(``--record``), which held run 18's. Every check that had ended by then had passed (slack, clocks, electrical, lvs and
ir among them); it gave no verdict. Its figures were not compared with the file, and those of the run below lie within
the record's tolerance of run 18's (cell area 12,866 against 12,889 um2, power 261.0 against 260.7 mW, wire length
1.775e6 against 1.791e6 um).

``signoff run -j 13 signoff/kitimat_rse.toml --out build/signoff_whole/kitimat_rse --record`` at 2b2afb0 (clean tree;
route 13's whole run in ``build/signoff_whole/rse_bank`` beside it), 3,881 s wall on 13 jobs, ended::

   PASS  lock, size, placement, design, structure, bench (17 of 17), equiv, crossings, coverage, grid,
         gatesim (24 of 24), parasitics, electrical (19 of 19), slack (54 of 54), corners, mutants, power, macros,
         lvs, ir, exceptions, clocks (33 of 33), constrained, sdc, routing, rtl, drc, levels, goals
   N/A   frozen, antenna, rebuilt, faults, record (15 figures were written to runs/signoff.csv, not compared)
   figures: synth_cells=50846 cell_area_um2=12866 wire_length_um=1.7746e+06 power_mw=261 period_ns=1.25
            setup_slack_ns=0.011628 hold_slack_ns=0.00466 timed_endpoints=90326
   SIGNOFF PASS kitimat_rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its items at the margins (``report.json``)::

   setup/func/SS         +11.6 ps   u_control.u_core_reset.rst_out_n to u_egress.beat[2].skid_entry[1].u_skid_gate.u_icg_clone_13/ENA
   hold/func/FF          +4.66 ps   u_ingress.write_data[26] to u_staging.u_stage0.u_macro/wdata_in[26]
   output_setup/func/SS  +15.4 ps   u_bank3/scan_out[5] to scan_out[44]
   port_skew/func/SS/clk  56.1 ps   (at most 62.5) u_ingress.write_data[498] at 632.3 ps, mean 688.3 ps
   port_skew/func/TT/clk  43.1 ps,  port_skew/func/FF/clk 41.7 ps
   slew/func/SS          0 pins over; worst _44930_/C 319.9 ps (at most 320)
   drop/VDD_AO 1.61%, drop/VDD_SW 1.07%, drop/VSS 1.83% (at most 2%)
   power                 261 mW on test=workload, mode func, SS
   routing               0 of 74,871 signal nets open
   drc                   258 rules on 334 of the die's 1,666 windows, no judged marker; GDS and database agree

With route 13's SIGNOFF PASS (above), both levels of the present RTL pass their whole sign-off runs, and the project's
own checks pass on the same final data. Against run 18, setup gained 11.0 ps, hold 1.1 ps and port skew 4.5 ps of
margin; the worst slew is again 0.1 ps inside its limit, on another pin. ``runs/signoff.csv`` now holds run 19's
figures for the top; its partition rows come from an earlier run of the partition, and route 13's run compared its
own figures with them and passed.

This is not ``make signoff`` from a clean checkout: the build folder was carried over from the session before by its
content stamps, and the own checks and the top's run were started by hand with the variables and commands that
``make signoff`` uses.
