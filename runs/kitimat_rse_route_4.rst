kitimat_rse routing 4
=====================

Run 14 finished: its ECO, finishing stage and GDS, the top's whole sign-off on it in every mode, the project's own checks
on its final data, and a trial of the next clock-tree fix (run 15) up to global route.

ECO, finishing stage and GDS
----------------------------

``make top-gds`` at 5b79a18 ran the ECO on run 14's routed database (`kitimat_rse routing 3 <kitimat_rse_route_3.rst>`_)
and then the finishing stage and the GDS. 5b79a18 changes only the ECO: three router iterations in place of one, and the
stage on 14 threads, the count that run 14's detailed routing ran on (``TOP_ROUTE_THREADS``, now 14 in the make file).
No earlier stage ran again, since their input stamps were unchanged.

From ``build/kitimat_rse/reports/5_3_eco.rpt`` and ``logs/5_3_eco.log`` (8,913 s)::

   before: setup -83.7 hold -9.3 slew 78 capacitance 0          (extracted, the flow's constraints)
   level edits: 9 cells                                       (clock repeater and pads)
   [INFO RSZ-0038] Inserted 21 buffers in 17 nets.             (slew)
   setup repair: -41.4 ps -> +3.6 ps, 3 buffers, 17 cells to a faster threshold voltage
   hold repair:  -26.2 ps -> +10.0 ps, 55 hold buffers (39 endpoints)
   203 nets touched
   router iteration 0: 8,249 markers (47 min 48 s)
   router iteration 1: 7,119 markers
   router iteration 2: 7,065 markers (40 min)
   [INFO ANT-0002] Found 0 net violations.

On a routed database the router's iteration 0 visits every region and keeps the wires; here it raised the markers from
5,872 to 8,249, and the two iterations after it cleared only 1,184. The finishing stage (189 s) reported -16.4 ps setup,
-9.2 ps hold and -53.5 ps TNS on its extracted parasitics.

The markers of the ECO's report, counted in 20 um bins (``5_3_eco_drc.rpt``): 6,662 lie between y = 213 and 300 um, 393
in the register-file row and 10 in the crossbar band. The densest bin is again x = 180 to 200 um, y = 260 to 280 um (984,
against 840 before the ECO), then x = 340 to 360 um, y = 260 to 280 um (410) and x = 400 to 440 um, y = 260 to 300 um
(up to 354 a bin).
M2 metal spacing rose from 202 to 1,518 and M1 spacing from 72 to 374 in the ECO's iterations::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    203      0    118      0     37      0      5      0
   EOL                  0    306      0     94      0    100      0     18      0      7      0      0
   Metal Spacing      374   1518      0    854      0    357      0     67      0     25      0      3
   Recheck              0      5      0      2      0      0      0      0      0      0      0      0
   Short                0    264     10    189      3    179      2     15      0     10      0      0
   eolKeepOut           0   1386      0    348      0    464      0     81      0     21      0      0

.. image:: ../doc/images/kitimat_rse_markers_run14.png
   :width: 100%

Run 14's final top with every marker of the ECO's report as a red box of at least 1 um over the cell outlines, drawn by
``scripts/marker_map.py`` from ``6_final.def`` and ``5_3_eco_drc.rpt`` (the script fails on a report with no marker).
The markers gather in three patches of the strip north of the partitions: the descriptor pool at x = 170 to 210 um, and
two over the staging slots at x = 330 to 360 and 400 to 450 um.

The densest bin holds 897 cells in 400 um2 at 41% of its area, 77 of them clock-tree buffers and 58 named in the pool;
the cells around it (x = 160 to 220 um, y = 240 to 300 um) fill 31%. Read from run 14's global-route database with a
cell count by bin (a probe, not committed). Many of sign-off's routing markers there name the pool's gated entry clock
nets (``clknet_0_u_control.u_pool.g_entry[..].entry_clk``).

Whole sign-off of run 14
------------------------

``signoff run -j 6 signoff/kitimat_rse.toml --only project,function,logic,layout,lvs,timing --out build/signoff_top_s8``
at 5b79a18 read run 14's final database, GDS and netlist, with drc run on its own (below). It ended with 22 checks passed
and seven open, each under its row in ``signoff/pending`` (SIGNOFF PARTIAL, since drc was left out)::

   OPEN  routing      4 of 33 items passed     610 shorts; M2 end-of-line keep-out 1,386, M3 spacing 648,
                                               M4 keep-out 464, M2 end-of-line spacing 306, V3 cut spacing 203
   OPEN  lvs          6 of 7 items passed      316 shorts
   OPEN  ir           1 of 3 items passed      drop/VDD_AO 2.2913 % (at most 2), 14.4 mV at u_control.u_pool.u_desc_dest.u_macro
                                               drop/VSS 2.0857 % (at most 2), 13.1 mV at u_control.u_pool.u_desc_stride.u_macro
   OPEN  slack        45 of 54 items passed    setup/func/SS -0.016377 ns (5 endpoints, u_egress.line_ready[1] to out_data[37]);
                                               setup/off/SS -0.013366 ns (4 endpoints);
                                               hold/func/FF -0.009223 ns (3 endpoints, egress skid entry to skid entry SI);
                                               hold/shift/SS -0.02601 ns, preset_n into the APB reset synchronizer
   OPEN  clocks       26 of 33 items passed    slew/func/TT 246.37 ps (at most 60), 1,154 of 12,806 clock pins over;
                                               port_skew/func/SS/clk 0.08283 ns (at most 0.0625), 195 of 1,249 port registers over;
                                               port_skew/func/TT/clk 0.064239 ns, 33 over
   OPEN  electrical   10 of 19 items passed    slew/func/SS 48 pins over, worst _46514_/C 0.4007 ns (at most 0.32);
                                               4 pins over at TT and FF
   OPEN  record       0 of 1 items passed      runs/signoff.csv has no row for kitimat_rse

Passed: lock, size, placement, structure, design, grid, equiv (642 of 642 outputs and 12,810 of 12,810 registers' next
states proved equal to the synthesized netlist), crossings, bench, parasitics, corners, power (257 mW on the workload at
SS), coverage, macros, gatesim (16 of 16 with the jtag test and BIST, on the synthesized and the final netlists),
exceptions, constrained, sdc, rtl, mutants, levels and goals. N/A: rebuilt, frozen, antenna (the kit has no antenna
rules) and faults.

Against run 12 (`kitimat_rse routing 3 <kitimat_rse_route_3.rst>`_): shorts 4,295 to 610, lvs shorts 798 to 316, drop
3.6% to 2.29% on VDD_AO and 2.09% on VSS with the register files' own M5 straps, setup -31.7 to -16.4 ps, hold -40.0 ps
(383 endpoints) to -9.2 ps (3 endpoints), port skew 143 to 83 ps, slew misses at SS 104 to 48. Clock-pin slew at TT
got worse (992 to 1,154 pins over, worst 179 to 246 ps at ``u_ingress.write_data[191]``).

The shift mode's one miss apart from the functional ones was raw ``preset_n`` into the first stage of the APB reset
synchronizer, timed there as a synchronous input with the scan ports' budget. 1f9e680 cut the hold check from the three
raw resets into their synchronizers (which the configuration lists as reset crossings and the crossings check traces),
and a second run of the same groups with ``--record`` (``build/signoff_top_s8b``) then failed constrained: "3 ports are
timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): preset_n, rst_n, trst_n". CI
failed on the same item in its early run of the synthesized top. 4d538e4 treats the raw resets in the shift mode as the
functional mode does: input delay 0 at the clock edge, a 2.5 ns ``set_max_delay -ignore_clock_latency`` (the scan ports'
budget) and no hold check. ``signoff run --early`` on the synthesized top then passed exceptions, constrained and sdc.
Record failed in that run only because the pending row for it was still there, and the row was removed.

The same groups at 4d538e4 with ``--record`` (``build/signoff_top_s8c``) then ended in SIGNOFF PARTIAL with 22 checks
passed, constrained among them, and every failing item under a pending row. The shift mode keeps only the functional
hold misses (-9.2 ps at FF, 3 endpoints). The run wrote the top's 15 figures to ``runs/signoff.csv`` (setup slack
-0.016377 ns, hold slack -0.009223 ns, power 257.03 mW, 50,811 cells at synthesis, among them).

drc on run 14
-------------

``signoff run -j 2 signoff/kitimat_rse.toml --only drc --out build/signoff_top_s8_drc`` on run 14's GDS took 7,352 s and
failed 11 of 14 items, on the same draw of 334 of the die's 1,666 windows as run 12's. Of the 493 markers in the
failing rules (``drc/violations.txt``), 239 lie in the pool's patch (x = 160 to 220 um, y = 240 to 300 um), 26 at the
west edge (x under 5 um; the M3 width and V3 spacing markers at the pins there, y = 253.5 and 285.4 um) and the rest in
the staging patches and around them::

   fail rule/M4.S.2: 148 of 'Min. horizontal spacing between M4 : 40nm'        (run 12: 866)
   fail rule/M4.AUX.3: 118 of 'M4 may not bend'                                (run 12: 614)
   fail rule/M4.S.1: 92 of 'Min. vertical spacing between M4 : 24nm'           (run 12: 504)
   fail rule/V4.S.1-2-3: 56 of 'Min. spacing between V4 : 33nm'                (run 12: 203)
   fail rule/M5.S.2: 32, V5.S.1-2-3: 24, M6.S.2: 8, V6.S.1-2-3: 5
   fail rule/M3.W.1: 4, V3.S.2: 4, V3.S.1: 2                                    (west-edge pins)
   note: 265160 markers lie in 17 rules that stock blocks break too, and are not judged

The project's own checks on run 14's final data
-----------------------------------------------

With the defaults, which read ``build/kitimat_rse/6_final.*`` and ``build/rse_bank/6_final.*`` (run 14 and route 11),
and output folders outside the checkout (``CHECKS_OUT``, ``GATE_BUILD``, ``FLAT_BUILD``):

- ``make upf-check``: 50 passed, 0 failed. ``make clamp-check``: 2,152 partition outputs each drive one clamp, 0
  breaches. ``make layout-check``: 16 passed (partition utilization 52.33% against 54%, channels 4.03 to 8.72 um, die
  1.448:1, SLVT 18.03% of the partition's logic cells and 2.76% of the top's).
- ``make sim-reset``, ``sim-scan`` (47 chains, longest 959, shifted 1,023 times) and ``sim-power-off``: all pass.
- ``make flat-timing FLAT_JOBS=3`` failed, on the top's own misses, which equal sign-off's: -16.4 ps setup (func, slow,
  5 endpoints; off, -13.4 ps, 4), -9.2 ps hold (func, shift and off, fast, 3 endpoints). Paths inside the partitions and
  across their boundary pass in every mode and corner (worst hold +4.0 ps at fast), and each partition copy is within
  1.8 ps of the partition timed alone.
- ``make clock-report`` failed: the partitions' flops arrive -51.0, -9.1, +6.8 and +4.6 ps from the top flops' mean at
  the slow corner and -41.9, +0.2, +30.9 and +37.8 ps at the fast one, against a bound of 30 ps (run 12: 64 to 101 ps
  ahead at the slow corner).

Hand-off views
--------------

``make handoff`` after the GDS wrote the top's abstract and its Liberty views at the three corners (one session each,
from ``6_final.odb`` and its SPEF, about 4 minutes in all) and collected both levels under ``build/handoff``: GDS, LEF,
Liberty (slow, typical, fast), netlist, SPEF (slow and fast, the same extraction rules in ASAP7), the SDC of every mode,
and the top's UPF. After the last shift-constraint change, ``make handoff`` ran again with every view marked as
up to date (``-o``), since HEAD's tree stage has changed since run 14, so that only the copies were refreshed and the
SDC in ``build/handoff`` is the committed one.

What this record leaves open
----------------------------

- The markers, in the three patches of the picture above: the pool's gated clock trees and logic at 41% of a bin.
- Clock-pin slew at TT and the port skew (see run 15 below), the drop at the register files (2.29%), the slew misses,
  and the last setup and hold misses, each a few endpoints.
- u_bank0's clock pin arrives 51 ps early at the slow corner against the top's flops: the trunk's taps are balanced on
  the early views and placement estimates, and nothing balances them again after routing.

Run 15 to global route: clock nets split by location
-----------------------------------------------------

A probe of clock-pin slew at TT on run 14's tree database (placement estimates, clock wires at M5's resistance) counted
420 pins over 60 ps. Most sit on nets that drive registers directly over 40 to 140 um: the upper levels of the small gated
trees of the descriptor pool's entries (``clkbuf_*_u_control.u_pool.g_entry[..].entry_clk``, up to 17 pins a net), the
egress beat and skid clocks, the schedulers' issue clocks and the staging slots' metadata clocks, and the 12 register leaves
that the register files' clock pins hang on (``clkbuf_leaf_*_clk_regs``, BUFx8, 125 pins over in all).

b7a376e (on its own branch, ``run15``, merged afterwards) adds ``flow/kitimat_rse/clock_split.tcl`` to the tree stage:
after the tree, every clock net whose register clock pins see more than 55 ps at the slow corner on placement estimates
keeps its driver, which then drives one BUFx4 for each 20 um square of its register sinks, placed at their centre, and
each register-file clock pin gets a BUFx4 of its own. Clock gates and buffers on the net stay on it.

``make top-grt`` at b7a376e, in a second checkout whose build folder started from copies of run 14's stages up to
legalized placement (so that only the tree stage and global route ran):

- Tree stage: 206 nets split by 1,220 buffers; the same 930 HB delay cells for hold as run 14 (929), -15.5 ps setup and
  +2.6 ps hold on estimates (run 14: -15.5 and +4.4). The probe then counted 4 clock pins over 60 ps at TT, the four
  partition clock pins at up to 70.8 ps, against 420.
- Global route (6,230 s on 8 threads, while the ECO above ran on 14): no overflow after 20 extra iterations (run 14:
  25), with 3,171,055 of demand against 3,177,595 for run 14; repair inserted 1,518 buffers for slew (run 14: 1,800)
  and then found 2,013 hold misses at -134.5 ps, -29,643 ps in all (run 14: 1,228 at -81.0 ps, -5,442 ps), and inserted
  3,894 hold buffers (run 14: 1,489). It ended at -40.5 ps setup and -0.4 ps hold on its estimates (run 14: -54.3 and
  -13.3).

The split puts one more buffer between the tree and some registers of a branch and not others, and scan and data paths
between neighbours in the pool then need hold delay on the routed clock wires. Whether its routing is worth the 2,400
extra hold buffers in the pool's patch is not yet known: run 15 was not routed in this session.
