kitimat_rse routing 9
=====================

Run 18 (cfb25f3 to detailed routing, third ECO 67bb5af, marker repair 9bff474) with the threshold-voltage swap stage
extended to the port registers' clock gates and to registers that drive slew misses (7175ae1), then ``make signoff``
on that final data and the top's sign-off run again once its stale pending rows were gone. The earlier stages of
run 18 are in `kitimat_rse routing 7 <kitimat_rse_route_7.rst>`_ and `routing 8 <kitimat_rse_route_8.rst>`_. No wire
changed after the marker repair: the layout picture of routing 8
(``doc/images/kitimat_rse_routed_run18_eco3.png``) is this run's layout too.

The port registers' cause
-------------------------

Sign-off holds the registers on port paths within 5% of the period (62.5 ps) of the mean clock arrival of all of
``clk``'s registers (12,455 on this top). Run 18's whole run at 9bff474 had 38 of its 1,251 port registers over at SS,
up to 84.4 ps (``u_egress.beat[0].out_data[116]``). A probe of sign-off's own parasitics and SDC (``openroad`` in a
scratch folder, ``report_checks -format full_clock_expanded``) shows the path into that register::

   clkbuf_6_31__f_clk/Y    (BUFx12f_ASAP7_75t_L)  fanout 11
   clkbuf_leaf_86_clk/Y    (BUFx8_ASAP7_75t_L)    fanout 4   +37.2 ps
   u_egress.beat[0].u_out_gate.u_icg_clone_16/GCLK (ICGx5_ASAP7_75t_R)  fanout 2  +48.6 ps
   u_egress.beat[0].out_data[116]$_DFF_P_/CLK

The leaf buffer feeds four egress gate clones and no register, so the tree balanced each clone's clock pin as a sink
and the clone's own 42 to 52 ps came on top (design review S10).

Two remedies were probed in one scratch session on ``5_4_repair.odb`` and its extraction (the flow's late arrivals at
SS, which read about 7% above sign-off's: the mean of ``clk``'s registers is 739.8 ps there against sign-off's 691.0
ps, and the latest port register 829.1 ps against 775.4 ps):

- Moving the clock pins of the 9 gates with a port register over 0.6 of the scaled limit one level up the tree, to the
  input net of their leaf buffer, and timing it on the extraction with global-route estimates on the 10 touched nets:
  the latest port register went from 89.3 to 86.4 ps after the mean, since the estimates put 25 ps of wire and 97 ps
  of slew on the upper nets (the extraction has 3 ps and 30 ps there), and flow hold fell to -19.2 ps. Its true
  gain needs the router and a new hold repair; it was not taken.
- Swapping those 9 gates from ``ICGx5_ASAP7_75t_R`` to ``_SL`` (same outline and pins, no wire change): the latest
  register 829.1 to 809.4 ps; the four leaf buffers that feed the gates whose registers are over the limit, from
  ``BUFx8_ASAP7_75t_L`` to ``_SL``: 801.97 ps. The worst port register was then 64.1 ps after the mean (against 66.9
  ps, sign-off's limit scaled), with flow hold +3.57 ps.

The swap stage (7175ae1)
------------------------

``flow/kitimat_rse/vt_swap.tcl`` now swaps, in this order: the drivers of slew misses, registers among them; the clock
gates in front of port registers more than 0.6 of the scaled limit after the mean, and the leaf buffer that feeds a
gate whose register is over it; the cells on failing setup paths. It still stops on any hold miss and on any moved
cell or changed net. ``make build/kitimat_rse/6_final.gds`` at 7175ae1 ran it (stage 267 s, finishing 362 s)
(``reports/5_5_vt.rpt``, excerpt)::

   before: setup -6.05 hold 0.55 slew 4
   u_crossbar.beat_data\[105\]$_DFF_P_: SDFHx4_ASAP7_75t_L to SDFHx4_ASAP7_75t_SL (slew 330.6 ps at _48803_/A)
   after the slew swaps: setup -6.05 hold 0.55 slew 0
   port registers before the clock swaps: 1253 port registers, mean of clk's registers 739.8 ps, worst 89.3 ps
     from it (u_egress.beat\[0\].out_data\[116\]$_DFF_P_/CLK), 35 over 66.9 ps (sign-off's 62.5 ps scaled)
   u_egress.beat\[0\].u_out_gate.u_icg_clone_16: ICGx5_ASAP7_75t_R to ICGx5_ASAP7_75t_SL (port register 89.3 ps after the mean)
   clkbuf_leaf_86_clk: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL (feeds u_egress.beat\[0\].u_out_gate.u_icg_clone_16, ...)
   ... 9 gates and 4 leaf buffers in all
   port registers after the clock swaps: 1253 port registers, mean of clk's registers 739.7 ps, worst 64.1 ps
     from it (u_egress.beat\[1\].out_data\[126\]$_DFF_P_/CLK), 0 over 66.9 ps (sign-off's 62.5 ps scaled)
   after the clock swaps: setup -6.05 hold 3.57 slew 0
   round 1: 2 failing endpoints, 26 swaps, then setup 0.62 hold 3.57 slew 0
   swaps: 43
   after: setup 0.62 hold 3.57 slew 0

The stage's port-register walk (forward from the inputs other than the clocks, scan enable and test mode, backward
from the outputs, through logic only) found 1,253 port registers where sign-off counts 1,251. The finishing stage's
report read setup -1.21 ps on ``u_bank3/scan_out[5]`` to ``scan_out[44]`` (an output budget that counts from the
register that the SDC helper picks at the mean arrival in that session); sign-off reads that path at +31.8 ps.

make signoff on the final data
------------------------------

``make signoff`` at 7175ae1 in the working checkout, its build folder already holding every stage (so its build step
took 10 s; not from a clean checkout), started 2026-12-25 00:19 UTC, with the clean-checkout run below beside it from
00:48 (load average 11 to 21 on 15 cores)::

   step                 verdict   seconds
   build                PASS           10
   flat-timing          FAIL          857
   clock-report         PASS          437
   clamp-check          PASS           12
   layout-check         PASS            7
   upf-check            PASS           20
   scan-input-check     PASS            9
   sim-scan             PASS          510
   sim-power-off        PASS          278
   sim-reset            PASS          143
   signoff-rse_bank     PASS          920
   signoff-kitimat_rse  FAIL         5312
   total                FAIL         8515

- flat-timing: every class passes setup and hold in every mode and corner (top setup +0.6 ps, hold +3.6 ps at the
  fast corner; boundary hold +0.4 ps at the fast corner); it fails on the off mode's 204 unconstrained endpoints, the
  known miss listed under Open items (its list starts with scan inputs of top registers, such as
  ``u_crossbar.beat_data[356]$_DFF_P_/SI``).
- signoff-rse_bank: SIGNOFF PASS, 29 checks, 920 s on 12 jobs.
- signoff-kitimat_rse: 28 checks pass, among them slack (54 of 54: setup +0.62 ps at SS, hold +3.6 ps at FF), drc
  (334 windows, no judged marker), lvs, routing, ir (1.61% VDD_AO, 1.07% VDD_SW, 1.83% VSS), power (260.7 mW),
  levels and gatesim (18 of 18). clocks and electrical fail only on their pending rows, with nothing failing under
  them::

     port_skew/func/SS/clk pass 60.6 ps (at most 62.5), u_egress.beat[1].out_data[126] at 751.5 ps, mean 690.9 ps
     port_skew/func/TT/clk pass 57.3 ps, port_skew/func/FF/clk pass 55.3 ps
     slew/func/SS pass 0 pins over; worst _44735_/B1 319.9 ps (at most 320)
     fail pending/*: nothing fails under the pending row kitimat_rse:clocks: remove the row
     fail pending/*: nothing fails under the pending row kitimat_rse:electrical: remove the row
     SIGNOFF FAIL kitimat_rse (not signed off): 28 passed; failed: clocks, electrical

The two rows were removed (signoff/pending is empty) and the top's sign-off run again below. The margins are thin:
1.9 ps of port skew at SS, 0.1 ps of slew at SS, 0.6 ps of setup at SS (a register-file path, whose view is typical
only) and 3.6 ps of hold at FF.

The top's sign-off again
------------------------

``signoff run -j 12 signoff/kitimat_rse.toml --out build/signoff_whole/kitimat_rse --record`` at 14eb774 (signoff/pending
empty; the same final data, and the partition's run from ``make signoff`` beside it), 5,279 s wall on 12 jobs (the
clean-checkout run below beside it for its first 64 minutes)::

   PASS  lock, size, design, placement, structure, bench, coverage, crossings, equiv, grid, gatesim (18 of 18),
         parasitics, electrical, power, slack (54 of 54), corners, macros, mutants, ir, lvs, exceptions, constrained,
         clocks (33 of 33), sdc, routing, rtl, drc, levels, goals
   N/A   frozen, antenna, rebuilt, faults, record (15 figures were written to runs/signoff.csv, not compared)
   figures: synth_cells=50811 cell_area_um2=12889 wire_length_um=1.7911e+06 power_mw=260.73 period_ns=1.25
            setup_slack_ns=0.000617 hold_slack_ns=0.003575 timed_endpoints=90247
   SIGNOFF PASS kitimat_rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first SIGNOFF PASS. With the partition's SIGNOFF PASS in the same ``make signoff``, both levels pass
their sign-off runs on this data. It is not the done state of the closure: ``make signoff`` has not run whole from a
clean checkout, and the project's flat timing still fails in the off mode (above). ``runs/signoff.csv`` holds this
run's figures.

The clean-checkout run
----------------------

A clone of the repository at 7175ae1 in a folder of its own, with no build folder, started ``make signoff`` at
2026-12-25 00:48 UTC, beside the runs above. Its stage times (``build/*/logs/runtime.txt`` of that clone), on a loaded
machine::

   rse_bank     1_synth 232 s, 2_1_floorplan 18 s, 2_2_scan_swap 3 s, 2_3_pdn 42 s, 3_1_place_gp 152 s,
                3_2_scan_stitch 2 s, 3_3_place_dp 44 s, 4_cts 182 s, 5_1_grt 1,187 s (892 s in the working build)
   kitimat_rse  1_synth 180 s, 2_1_floorplan 26 s, 2_2_scan_swap 3 s, 2_3_pdn 353 s, 3_1_place_gp 362 s,
                3_2_scan_stitch 4 s, 3_3_place_dp 729 s

The top then waits for the routed partition, since its tree and the stages after it read the routed partition's views.
The partition's detailed routing (8,577 s in the working build) started at 01:19 and was in its third iteration
when it was paused at 03:52 to give the top's sign-off the cores, and then stopped at 04:17; that stage reruns from its
start. By 01:25 the clone had placed the top and routed the partition globally. The top's placed database from the
clone is bit-identical to the working build's (``3_3_place_dp.odb``, SHA-256 ``54f250531b05...``). Both levels'
synthesized netlists differ from the working build's only in their source-path attributes (every other line equal),
yet the partition's placed databases differ; that was not looked into further. The whole flow of both levels and the sign-off runs add up
to more than one session's eight hours on this machine, so a clean-checkout ``make signoff`` needs its stages carried
over between sessions, or a shorter flow.
