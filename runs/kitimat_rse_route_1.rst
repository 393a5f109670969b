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

Detailed routing was started on this database to learn its time and marker count, knowing that the timing needs the tree
and placement fixes above before the top can be closed. Iteration 0 reached 40% in 11 minutes with 17,028 markers open.
