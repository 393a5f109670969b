kitimat_rse routing 7
=====================

Run 18 (cfb25f3; the commits up to 5049ac1 change records only) routed to the end, its ECO, finishing stage and GDS,
and the top's sign-off on it. Its tree and global route are in `kitimat_rse routing 6 <kitimat_rse_route_6.rst>`_.

Detailed routing
----------------

The build folder of the earlier session came back, but its detailed routing had stopped with that session at 60% of
iteration 0, before the checkpoint. ``make NUM_CORES=14 build/kitimat_rse/5_2_route.odb`` started the stage again from
``5_1_grt.odb``; every input stamp of the earlier stages matched, so nothing before it ran again. The stage ran on 14
threads (``TOP_ROUTE_THREADS``), with a peak of 24.6 GB.

From ``logs/5_2_route_checkpoint.log`` and ``logs/5_2_route.log``::

   checkpoint session (4,427 s)
     iteration 0   23,798 markers   26 min 00 s
     iteration 1    3,733 markers   30 min 43 s
     iteration 2    2,341 markers   12 min 48 s    -> 5_2_route.checkpoint.odb
   session to the end (3,827 s)
     iteration 0    2,213 markers   19 min 42 s    (markers read again from the checkpoint)
     iteration 1    2,213 markers   22 min 02 s
     iteration 2    2,213 markers    7 min 54 s
     iteration 3      120 markers    6 min 20 s
     iteration 4       54 markers    0 min 47 s
     passes after      43, 43, 0    3 min 00 s
     [INFO ANT-0002] Found 0 net violations.
     detailed routing: 0 markers left
   1,792,309 um of wire, 998,585 vias

It is the top's first detailed route with no marker (run 14: 5,872 after two iterations, run 12: 23,642).

The second session spent 50 of its 64 minutes in iterations 0 to 2 without changing a marker. On a database that is
already routed the router makes its first three passes, which are rip-up-all passes on an empty database, incremental
ones that route only nets without wires; here there were none. Iterations 3 and 4 rip up only around the markers and
cleared them in 10 minutes. The same holds for the ECO, which routes a routed database: its routing ended at iteration
2 until this run, so its markers were only ever worked on by those incremental passes (run 14's ECO: 8,249 markers after
iteration 0, 7,065 after iteration 2). The ECO now routes to iteration 16, the last before the next rip-up-all pass
at 17.

Extraction and the timing it showed
-----------------------------------

The routed database extracted (``flow/common/extract.tcl``, the ECO's first step) read setup -66.5 ps, hold -6.8 ps,
145 slew misses and no capacitance miss (``reports/5_3_eco.rpt``), against -8.54 ps, +9.55 ps and 61 on the global
route's estimates. The worst setup path runs from ``u_control.u_power.flush`` into
``u_control.u_tile_counters.tile_done_id[14]`` (1,251 ps of data against a capture clock 87.5 ps earlier than the
launch, 689.4 against 601.9 ps at SS). Its wires load an ``OR4x2`` with 33.7 fF (196 ps of slew) and a ``NAND2x2`` with
31.3 fF (255 ps). The worst hold path is a scan hop between two egress beat registers (-6.8 ps at FF).

A probe of the clock pins at the typical corner on the extraction (a scratch script, not committed) found 3 of 12,822
clock pins over 60 ps, all behind one leaf buffer: ``u_control.u_address.s2_valid``,
``u_staging.u_stage3.bist_fail`` and ``u_staging.u_stage4.bist_fail``, 81.1 to 81.4 ps, 26 um east of
``clkbuf_leaf_101_clk_regs`` (a ``BUFx8``) whose near sinks see 35 ps. At the slow corner these three read 90.0 to
90.3 ps and the next clock pin 69.3 ps (``u_bank1/clk``), which is under 60 ps at the typical corner.

ECO, first try (502baf5)
------------------------

502baf5 gave the ECO two changes: a repeater for each clock pin over 80 ps at the slow corner (the limit that separates
the three pins above there; the session loads no typical corner), and routing to iteration 16 in place of 2.
``make NUM_CORES=14 build/kitimat_rse/5_3_eco.odb`` (3,691 s), then ``make build/kitimat_rse/6_final.gds``
(``6_final.odb`` 219 s)::

   before: setup -66.5 hold -6.8 slew 145 capacitance 0               (extracted)
   clock_repeater_016181 (BUFx12f_ASAP7_75t_L) at 185.4 313.0 um drives 3 sinks of clknet_leaf_101_clk_regs
   level edits: 1 cells
   [INFO RSZ-0038] Inserted 26 buffers in 23 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.            (one threshold-voltage swap)
   [INFO RSZ-0046] Found 6 endpoints with hold violations.             (6 hold buffers)
   64 nets touched
   router iteration 0: 1,478 markers (22 min 43 s), 1: 48 (21 min 48 s), 2: 25 (1 min 13 s),
     passes after: 3, 3, 0 (4 min 09 s); 0 antenna violations
   finishing stage, extracted: worst slack max -67.63, worst slack min -7.65, tns max -301.90

The routed top stays free of markers through the ECO. Its timing did not improve, because the repair judged the
database on global-route estimates: the clock edits route their cells globally and estimate every net from the global
routes, and the repair that follows in ``flow/common/eco.tcl`` kept those estimates. On them only one endpoint missed
setup, where the extraction had 8 (a probe of the same repair on the extraction, without the edits: 4 threshold-voltage
swaps to +2.9 ps, 66 buffers on 80 slew nets, and 388 hold buffers to +10.0 ps at the 10 ps hold margin).

.. image:: ../doc/images/kitimat_rse_routed_run18.png
   :width: 100%

Run 18's top after the first ECO's finishing stage, drawn by ``scripts/layout_picture.py`` from ``6_final.def`` with
cell outlines, M1 and M7 to M9 hidden (``PICTURE_HIDE``): the strip north of the four partitions routed on M2 to M6,
the partitions' abstracts below it.

Sign-off of run 18 with the first ECO
-------------------------------------

``signoff run -j 4 signoff/kitimat_rse.toml --only project,gatesim,logic,layout,lvs,timing --out build/signoff_top_s11a``
at 502baf5 (records committed after it change nothing that the run reads), with the function group run before it on its
own (``--only function --out build/signoff_top_s11_function``: design, bench, coverage and mutants passed; gatesim
failed there only because ``6_final.odb`` did not exist yet) and drc on its own (below)::

   PASS  lock, size, placement, structure, grid, equiv, crossings, parasitics, corners, power, macros, gatesim (18 of 18),
         rtl, constrained, exceptions, sdc                                                        (16 checks)
   FAIL  routing     6 of 7 items passed      pending/*: nothing fails under the pending row kitimat_rse:routing
   FAIL  lvs         7 of 8 items passed      pending/*: nothing fails under the pending row kitimat_rse:lvs
   FAIL  ir          3 of 4 items passed      pending/*: nothing fails under the pending row kitimat_rse:ir
   OPEN  slack       49 of 54 items passed    setup/func/SS -0.067629 ns, flush to tile_done_id[14]; 8 of 29,875 endpoints
                                              (off: the same); hold/func/FF -0.007655 ns, egress beat[0] to beat[1] SI;
                                              13 of 29,665 endpoints (shift and off: the same)
   OPEN  clocks      29 of 33 items passed    port_skew/func/SS/clk 0.083413 ns (at most 0.0625), u_egress.beat[0].out_data[116]
                                              at 0.7703 ns against a mean of 0.6869 ns, 35 of 1,251 port registers over;
                                              port_skew/func/TT/clk 0.07011 ns, 34 over (off: the same)
   OPEN  electrical  10 of 19 items passed    slew/SS 91 pins over, worst _46546_/C 0.4242 ns (at most 0.32); 19 at TT and FF
   FAIL  levels      rse_bank: no run of its own has judged this GDS (the partition's own run was not part of this one)
   ERROR goals       bench_flits_per_kcycle not measured in this run (the bench ran in the function run above)
   FAIL  record      power_mw 97.871 (recorded 257.03), setup_slack_ns -0.067629 (recorded -0.016377), timed_endpoints
                     90,247 (recorded 83,574): runs/signoff.csv still holds run 14's row

Routing, lvs and ir pass on the top for the first time, and each fails only on its pending row, which must go: sign-off's
routing check finds no marker, lvs traced the GDS's metal and vias to the cells' pins and matched the netlist (the
kit has no LVS deck, so no device was extracted), and the static drop is
10.1 mV (1.61%) on VDD_AO and 11.5 mV (1.83%) on VSS against 2% (``ir/VDD_AO.log``, ``ir/VSS.log``). The worst
points are at the north-west descriptor register files, as in run 14 (2.29% and 2.09%):
``u_control.u_pool.u_desc_count.u_macro`` on VDD_AO and ``u_desc_dest.u_macro`` on VSS.

The clocks check no longer finds a clock pin over 60 ps at the typical corner (run 14: 1,154), so the repeater of the
ECO and the clones hold at sign-off. The port registers still spread over 83.4 ps at SS against 62.5 ps: the egress
beat[0] registers are the late ones (S8 in the design review measured -32.0 to +30.1 ps on estimates).

Slack and electrical come from the first ECO's repair on global-route estimates (above). The power figure fell from
run 14's 257.0 mW to 97.9 mW; the run's instance table gives 54.9 mW to the four partitions and 19.0 mW to the top's
own cells (7.3 mW of it in 1,172 clock buffers), and the cause of the fall against run 14 has not been analysed.

drc of run 18 with the first ECO, stopped
-----------------------------------------

``signoff run -j 4 signoff/kitimat_rse.toml --only drc --out build/signoff_top_s11a_drc`` on the first ECO's GDS was
stopped after 78 minutes with 159 of its 334 windows reported, to give the cores to the second ECO; it has no verdict.
Read from the window reports that it had written, the rules that failed on run 14 held 44 ``M4.S.2`` markers (in two
windows over the descriptor pool, x = 174 to 192 um, y = 300 to 306 um) and 2 ``M3.W.1`` markers (one at x = 142.6 um,
y = 286.3 um, not at the west edge); the other run-14 rules had none there. The drc row in ``signoff/pending`` still
names run 14 until a whole drc run on run 18 has finished.

ECO, second try (27068b8), not finished
---------------------------------------

``make NUM_CORES=14 build/kitimat_rse/6_final.gds`` at 27068b8 reran the ECO from ``5_2_route.odb`` (the first
attempt, in a separate work tree, was stopped by the kernel's out-of-memory killer at 22 GB while the continuous
integration and both sign-off runs were running beside it). Its repair now ran on the extraction::

   before: setup -66.5 hold -6.8 slew 145 capacitance 0
   clock_repeater (BUFx12f) for the same three clock pins; extracted parasitics read again, 2 nets estimated
   [INFO RSZ-0038] Inserted 85 buffers in 80 nets.
   [INFO RSZ-0094] Found 8 endpoints with setup violations.     -> +2.9 ps (4 threshold-voltage swaps)
   [INFO RSZ-0046] Found 394 endpoints with hold violations.    -> +10.0 ps (368 hold buffers)
   913 nets touched

Its detailed routing left 4,234 markers after iteration 0 (the first ECO: 1,478) and was in iteration 1 when this
record was written, and the session's end stops it; the stage's
stamp now names 27068b8's scripts, so the next ``make`` starts the ECO again from ``5_2_route.odb``.
