rse_bank clock tree and routing 1
=================================

These runs took the partition from its legalized placement through the clock tree to global routing. Each used the flow
stages of f7edf06 and later, at 8 threads, with the SS and FF views loaded together for repair.

Clock tree
----------

The tree is built with the four line memories taken off the clock net, and each memory is then hung on the nearest leaf of
the ungated register tree (6 to 16 um away). The tree builder puts the 277 clock gates (one per buffer line count, and the
egress FIFO's) on a tree of their own at about 145 ps, and balances the ungated flops to the gated ones with 30 delay
buffers. The flops' mean insertion, measured in the view session on the tree as built, came to 274 ps at SS with LVT
buffers and 269 ps at SS and 187 ps at FF with SLVT buffers, against the specification's target of 200 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
   * - CTS 1
     - LVT tree, hold margin 15 ps
     - +77.5
     - +14.6
     - 5,046 (+3.5% area)
   * - CTS 2
     - hold margin 8 ps, band corners thinned
     - +85.7
     - +7.9
     - 2,019 endpoints repaired
   * - CTS 3
     - SLVT tree, band corners at a quarter density
     - +109.6
     - +7.7
     - 1,929 endpoints repaired
   * - CTS 4
     - memory inputs buffered (then removed by placement)
     - +103.0
     - +8.0
     - not counted
   * - CTS 5
     - placement no longer timing-driven
     - +68.6
     - +8.0
     - not counted
   * - CTS 6
     - north pins over the logic column, read logic in the band
     - +104.7
     - +7.2
     - not counted

Most hold buffers sit on scan paths, where a flop's output feeds the next scan input directly and the repair keeps the
shift mode's hold with its margin at the fast corner.

Global routing
--------------

The first global route ran its overflow iterations for ten minutes without converging, and was stopped. A probe with the
adjustment at 0.10 and ten iterations ended with 475 overflowed tracks, while the layers were lightly used overall::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              452485        123032           27.19%             7 /  0 / 60
   M3              618497        259492           41.96%             0 / 10 / 224
   M4              457374         81696           17.86%             7 /  0 / 21
   M5              435456         52926           12.15%             0 /  5 / 170

Every overflowed gcell lay between y = 160 and 170 um, at the top inner corners of the two macro columns, where the port
band's rows above the macros were 92 to 99% full. The band corners were held at half density for global placement, and the
hold margin was cut to 8 ps.

The second route overflowed again. A probe that stops before any overflow iteration found 5,264 overflowed tracks, most of
them vertical in a column along the east macros' pin edge (x = 90.6 to 95.2 um, y = 60 to 160 um). Each overflowed net was
one bit of the write bus, which all four memories share and whose pins stand at the same height on the two memories of a
column, so every bit ran 84 um up the pin edge. Each shared memory input now gets its own buffer at the pin (512 buffers),
the band corners are held at a quarter density, the tree uses SLVT buffers, and the layer adjustment is 0.15.

The timing-driven placement's repair took those buffers out again, and marking them dont_touch stopped it (RSZ-3006), so
the partition is now placed without timing. The fourth probe found 1,462 overflowed tracks, all between y = 160 and 170 um,
on nets that run from the egress FIFO's read logic in the logic column to its output registers above the macro columns.
Those registers sat there because the north pins were spread over the whole width, 0 to 110 um. The pins now stand over the
logic column only.

That alone changed little: the next probe still found 1,901 overflowed tracks between y = 160 and 170 um, now spread over
the whole logic column. The line buffer's output registers were in the band, but the 4-to-1 read multiplexers in front of
them were not, so each of the 512 output bits crossed the band's edge five times (four entries down to the multiplexer and
the result back up). The floorplan now adds the cells within four levels of logic in front of the output registers to the
band (3,509 cells). The sixth route then converged after four overflow iterations in 36 seconds::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              443846        131388           29.60%             0 /  0 /  0
   M3              575287        240314           41.77%             0 /  0 /  0
   M4              452939         92032           20.32%             0 /  0 /  0
   M5              431546         43360           10.05%             0 /  0 /  0
   Total          1903618        507094           26.64%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - route
     - change before it
     - overflow before iterations
     - result
   * - 1
     - none
     - not probed
     - stopped after 26 iterations
   * - 2
     - band corners at half density, hold margin 8 ps
     - 5,264
     - stopped
   * - 3
     - memory inputs buffered, corners at a quarter, SLVT tree, adjustment 0.15
     - not probed (buffers removed by placement)
     - stopped
   * - 4
     - placement not timing-driven
     - 1,462
     - stopped after 67 iterations
   * - 5
     - north pins over the logic column
     - 1,901
     - stopped
   * - 6
     - read multiplexers in the band
     - not probed
     - no overflow after 4 iterations

The placement behind route 6 is below (cells green, empty rows purple). Without timing-driven placement the cells gather
under the band at the target density of 0.60 and leave the southern third of the logic column empty, so a lower target
density would spread them further from the band.

.. image:: ../doc/images/rse_bank_placed_2.png
   :width: 240

Detailed routing
----------------

Detailed routing of route 7 (memory origins on the M4 track pitch, 176b87c; global route again without overflow after three
iterations, WNS +52.7 ps, hold +4.2 ps) runs at 8 threads and takes about an hour an iteration. Its first two iterations
ended with these markers::

   [INFO DRT-0199]   Number of violations = 21128.
   [INFO DRT-0199]   Number of violations = 7329.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    259      0    131      0
   EOL                  0    293      0    146      0    215      0     13
   Metal Spacing        6    361      0    662      0    278      0     20
   Short                0    588     28    329     12    581      8     23
   eolKeepOut           0   1314      0    521      0   1128      0     81

The run had not finished when this record was written, so the partition has no routed database or GDS yet. The route before
it (origins off the track pitch) stopped in its first iteration on DRT-0255, with no path into 23 pins of the west memories.

A scratch copy of 47760fc with the target density at 0.45 spread the cells over the whole logic column and also routed
globally without overflow (WNS +62.1 ps, hold +1.5 ps), but its first detailed iteration ended with 20,410 markers, close
to the 21,128 at 0.60, so the density alone does not explain the markers. That run was stopped to leave the cores to route 7.

Route 8: a deeper band, chains by clock group, a truer derating
---------------------------------------------------------------

Route 7's markers came from the port band. Its members filled the band's 20 um to the placement density (1,349 um2 of
2,235 um2, 60%), and the tree stage then added 299 um2 of buffers there: most of its 3,986 hold buffers, 2,772 of them in the
band, stood on scan inputs, because the chains were stitched by location and neighbouring stages came from different clock
gates (1,552 on the line buffer's entries, 273 on its output registers, 1,023 on the line counters). The band's 25 um bins
reached 85 to 100% against about 50% in the logic column, and a probe of route 7's tree database at a layer derating of
0.35 left 378 overflowed tracks after 24 iterations, 95% of them in the band's north-east. At the flow's 0.15 the same
database had routed without overflow, with M5 at 10% use.

Route 8 (43f8564 and 0a297af) changes three things at once, each for a cause above: the band reaches 10 um further down over
the logic column, the chains run clock group by clock group in 20 um windows, and global routing derates the layers by 0.35.

.. list-table::
   :header-rows: 1

   * - figure
     - route 7
     - route 8
   * - hold endpoints after the tree, before repair
     - 3,141
     - 714
   * - hold buffers at the tree
     - 3,986
     - 1,255
   * - band bins after global routing
     - 85 to 100%
     - 55 to 70%
   * - global route
     - 0 overflow after 3 iterations (0.15)
     - 0 overflow after 5 iterations (0.35)
   * - layer use M2 / M3 / M4 / M5
     - 30 / 42 / 20 / 10%
     - 35 / 50 / 30 / 26%
   * - WNS / hold WNS at global route (ps)
     - +52.7 / +4.2
     - +47.4 / +6.9
   * - markers after detailed iterations 0, 1, 2
     - 21,128 / 7,329 / not reached
     - 11,915 / 1,430 / 924
   * - time of iterations 0 and 1 at 8 threads
     - about an hour each
     - 26 and 42 minutes

Route 8's detailed routing then held 13 markers (2 on M4 and 11 on M5: metal spacing, shorts and end-of-line keep-outs)
through iterations 6 to 10, each of about 8 minutes, and the flow set no limit before the 64th iteration, so the run was
stopped after about three hours without writing a database. Route 9 (from 6e1bfa0's detailed-routing stage on route 8's
global route) stops after seven iterations and writes the markers that are left to ``5_2_route_drc.rpt``.

The first placement with the deeper band put 256 of the 683 port registers (the ``beat_data`` inputs) below the old 20 um
line, which the floorplan check reported; the check now follows the specification's band.

Route 9: bounded detailed routing, finish and GDS
-------------------------------------------------

Route 9 (``make bank-gds`` at 8f4ae74, 8 threads) repeated route 8's global route and ran seven detailed-routing
iterations in about three hours, ending with the same 13 markers as route 8 (``5_2_route_drc.rpt``): 11 on M5 at the north
pins, where a ground strap ends 0.048 um from the pin's track (metal spacing, three shorts, two end-of-line keep-outs), and 2
on M4 where ``u_ram0.read_data[0]`` and ``u_ram3.read_data[0]`` pass the corner of the macro above.

The finishing stage then stopped on ``[ERROR DPL-0050] No fillers found for LVTN``: the filler list named only
regular-Vt cells, and the filler placer fills each Vt implant with its own flavour. It now repeats the list for each
flavour that the netlist uses (86fb1e7). Its side files took the name ``6_final.odb.def`` from the database's temporary
name, which the GDS step did not find; they are now named from the stage's output (86fb1e7).

Timing on the extracted route 9 database (``reports/6_final_timing.rpt``)::

   worst slack max 58.88
   worst slack min 4.45
   tns max 0.00

Whole sign-off of this database: `rse_bank sign-off 1 <signoff_partition_2.rst>`_. It found three causes that need a new
floorplan, and one that needed only the finishing stage:

- The pin placement took each M5 strap to start at its offset, but pdngen centres it there, and allowed 0.04 um of spacing
  where the spacing table asks 0.072 um beside a strap wider than 0.024 um. Eleven pins stood 0.048 um from a ground strap.
  The floorplan now keeps 0.084 um from the pin's centre to the strap as placed (24d5184).
- The M5 straps ended at the core's north edge, so the ground rail on that edge got no vias: 2.0065% of ground drop in the
  top row against 0.4%. The straps now run to the die edges (24d5184). On the new floorplan 30 of the 42 straps reach the
  north edge and carry the rail's vias; pdngen stops the other 12 short of a nearby pin.
- Two pins over the slow-corner slew limit (0.358 ns at ``u_pipe.stage2_data[74]$_DFF_P_/D``, limit 0.32 ns), not yet
  repaired.
- ``extract_parasitics`` drops the router's patches, and the stage wrote the database and DEF after it: 14,308 minimum-area
  markers on M2 and 10,854 V1 enclosure markers came from that. The stage now writes them before extraction (24d5184).

Route 10 is that floorplan from synthesis to GDS, still running when this record was written (at 24d5184, in a second
checkout so that the top's run kept its partition views).
