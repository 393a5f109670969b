kitimat_rse routing 1
=====================

Run 11 is the top from synthesis through global routing and into detailed routing, built by ``make top-cts`` and ``make
top-bumps top-route`` at 8 threads on a new machine with an empty build folder (flow at 8b81691). It is the first top built
on early views of the partition: the views are written from the partition's clock-tree database on placement
parasitics, so the top started while the partition was still being routed.

Early views
-----------

The abstract that ``write_abstract_lef -bloat_occupied_layers`` writes from the partition's clock-tree database blocks M1
to M6 over the whole outline, and it is byte for byte the one written from the power-grid database and from route 11's
finished database (``cmp`` of the three files). The timing views differ in the partition's insertion, which the top's tree
is balanced to::

   early (4_cts, placement parasitics)   clk 254.5 ps slow, 174.4 ps fast
   route 11 (6_final, extracted)        clk 239.2 ps slow, 159.7 ps fast

The routed partition's flops are clocked 15 ps earlier than the top assumed at both corners. That costs up to 15 ps of hold
on paths from the partitions into the top and of setup on paths into the partitions; the ECO stage repairs on the routed
views.

Placement and clock tree
------------------------

With the functional mode leaving the setup of the partitions' scan inputs to the shift mode (31b59a9), the 377 ps miss of
run 10 on ``u_bank3/scan_in`` is gone. Legalization with repair ended at -57.0 ps with ideal clocks (3 endpoints on
``scan_out[45]``); after the tree::

   tree delayed by 6 pads: registers at 692.5 ps, latest partition pin at 437.8 ps, lead 254.7 ps
   hold misses by start: register 2848 register_worst -116.365585 port 604 port_worst -114.876610
   [INFO RSZ-0046] Found 5966 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11760 hold buffers.
   worst slack max -11.01
   worst slack min 9.29

The one setup miss runs from ``u_bank3/scan_out[4]`` through its clamp to ``scan_out[43]`` on the west edge, about 455 um.

Global route and repair
-----------------------

Global routing converged in 23 iterations (13:54) with no overflow, at 27% use (M2 37%, M3 33%, M4 34%, M5 19%, M6 24%, M7
4%). Repair on routed estimates then found far more than the tree stage had left::

   [INFO RSZ-0034] Found 1121 slew violations.
   [INFO RSZ-0038] Inserted 1883 buffers in 1116 nets.
   [INFO RSZ-0094] Found 322 endpoints with setup violations.     (worst -842.5 ps)
   [WARNING RSZ-0062] Unable to repair all setup violations.     (worst -285.9 ps, 10 endpoints)
   [INFO RSZ-0046] Found 6112 endpoints with hold violations.    (worst -233.9 ps)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -285.92
   worst slack min -201.07
   tns max -21358.15

The stage took 2 h 19 min, almost all of it in hold repair. Two causes were read from the paths of a copy routed the same way
(``estimate_parasitics -global_routing`` against ``-placement`` on the clock-tree database):

- Leaf clock nets of clock-gated registers come out far slower than the tree builder assumed. ``u_staging.slot[46].meta``
  has its 22 flops spread over 120 um under two leaf buffers; the leaf net to ``meta[13]`` shows 170.7 ps of wire delay and
  512 ps of slew at the flop at the fast corner, so ``meta[0]`` to ``meta[13]/SI`` misses hold by 177 ps on the copy (201 ps
  in the stage). The root net before ``clkbuf_0_clk`` went from 123 to 194 ps, and its input slew is 671 ps against the limit
  of 320 ps.
- Register-file outputs fan out over long routes. ``u_staging.u_stage5.u_macro/rdata_out[41]`` (fanout 6) carries 22.5 fF
  on placement estimates and 74 fF on routed ones, with about 700 ps of wire delay to its first gate; with the BIST
  comparison behind it, the path to ``u_stage5.bist_fail`` misses setup by 286 ps.

Setup TNS was -1,071 ps at the end of setup repair and -21,358 ps at the end of the stage, after hold repair, so the hold
buffers took setup margin from paths that had little; which paths was not read.

Detailed routing was started on this database to learn its time and marker count. Iteration 0 took 58 minutes and left
43,768 markers (the partition's first iteration left 12,014), and the run was stopped in iteration 1 in favour of the
fix below.

Cause and fix
-------------

Both slow nets are real routes, not an estimation artefact. Their global-route guides run 50 to 100 um south into the
crossbar band (y = 197 to 210 um), where horizontal tracks were still free, and back. The leaf clock net to ``meta[13]``
spans 78.6 um of pins and has 299 um of guides (M3 187, M2 78, M4 34); leaf clock nets take the signal layers, since the
clock layer range applies only to the tree's upper nets. ``rdata_out[41]`` spans 80.6 um and has 422 um of guides, and the
512 read-data nets of the register files have 1.72 times their half-perimeter in guides. At 0.25 the strip's M2 to M4 stood
at 80 to 86% of their raw capacity at x = 160 to 340 um, and 23 overflow iterations cleared the overflow by these detours.

Global routes of the same clock-tree database without repair, with estimates from each route:

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - 0.25 (run 11)
     - 0.10 on M2 to M7
     - 0.25 on M2 and M3, 0.10 above
   * - setup WNS / TNS (ps)
     - -1,134.5 / -116,042
     - -32.3 / -67.9
     - -159.4 / -4,310.5
   * - hold WNS / TNS (ps)
     - -214.6 / -122,711
     - -39.7 / -2,292.4
     - -46.8 / -1,125.8
   * - clock nets with over 50 / 100 ps of wire delay
     - 20 / 6
     - 1 / 1
     - 3 / 1
   * - read-data guides against half-perimeter
     - 1.72
     - 1.11
     - 1.14
   * - overflow iterations, wire length
     - 23, 1.96 m
     - 6, 1.77 m
     - 9, 1.80 m

The top's global routing now uses 0.10, and placement keeps 0.25 for its routability mode. Whether detailed routing
completes with that little derating has not been tried; the partition needed 0.35. The register files stand in mirrored
pairs with their pins on the outer edges, so read-data nets still cross the neighbouring macro; that costs less than the
detours did and is left as it is.

Run 12
------

Run 12 (``make top-grt`` at 935db93) reran the top from global placement with the new setting. Placement,
legalization and the tree came out as in run 11 (the tree stage again ended at -11.01 / +9.29 ps with 11,760 hold buffers).
The global-route stage took 36 minutes against 2 h 19 min::

   [INFO GRT-0102] Start extra iteration 7/100
   Total         13479088       2834321           21.03%             0 /  0 /  0
   [INFO RSZ-0034] Found 381 slew violations.
   [INFO RSZ-0038] Inserted 640 buffers in 377 nets.
   [INFO RSZ-0094] Found 3 endpoints with setup violations.      (worst -7.2 ps, repaired to +22.0 ps)
   [INFO RSZ-0046] Found 2336 endpoints with hold violations.    (worst -52.3 ps)
   [INFO RSZ-0032] Inserted 1396 hold buffers.                   (worst +10.0 ps)
   worst slack max 10.13
   worst slack min -27.19
   tns max 0.00
   clkbuf_0_clk/A                        320.00  433.83 -113.83 (VIOLATED)

Hold repair ended at +10.0 ps, and the final figure of -27.2 ps comes after the incremental global route of the repaired
nets; which paths it falls on was not read. One slew miss is left, at the input of the register tree's root buffer: the
net from the partition clock trunk's driver runs 262 um to it, and it needs a buffer on the way in the tree stage. Layer
use at 0.10 is M2 30%, M3 25%, M4 29%, M5 11%, M6 22%, M7 1%. Detailed routing of run 12 was started and had not
finished its first iteration at the stop. At 40% of iteration 0 it held 25,087 open markers, against 17,028 at the same
point in run 11, which is the risk of the smaller derating; whether later iterations clear them is not known.
