kitimat_rse clock tree 1
========================

Trial runs of the top's clock-tree stage on the run 5 placement (clamps at their partition pins, WNS +21.5 ps and hold
+11.4 ps with ideal clocks), with partition views written from the partition's clock-tree database before it was routed
(no SPEF, both corners in separate sessions). They developed the partition clock feed and are not the top's final tree.

Partition clock feed
--------------------

The top's registers reach a mean clock arrival of 542 ps at SS, and the partition's flops see 269 ps of insertion from their
pin (187 ps at FF), so each partition pin should arrive near 273 ps. Four ways of feeding the partition clock gates were
tried.

.. list-table::
   :header-rows: 1

   * - feed
     - partition pins at SS (ps)
     - what limited it
   * - nearest tree buffer within 120 um
     - 367 to 727
     - the tree's buffers near the partitions are leaves or late branches
   * - a chain of ``BUFx12f`` from the clock port for each gate
     - 382 to 603
     - the port's net also drives the long wire to the tree's root, so its edge is slow
   * - one trunk of ``BUFx24`` every 90 um from a buffer at the port
     - up to 548
     - the wrapper's ``ICGx1`` took 180 ps to drive the pin across the crossbar band
   * - the same trunk with the gates sized to ``ICGx4``
     - up to 441
     - the trunk's 54 ps a stage over 460 um

No feed reaches the far partition early enough while the top's own tree stays as built, so the stage then delays the tree at
its driver. Nine ``BUFx2`` pads brought the top's registers to 721 ps, and the nearer gates took 11, 8 and 5 pads::

   slow u_bank0/clk: 273.4 ps ahead of the top registers (mean 721.2 ps)
   slow u_bank1/clk: 272.5 ps ahead of the top registers (mean 721.2 ps)
   slow u_bank2/clk: 270.6 ps ahead of the top registers (mean 721.2 ps)
   slow u_bank3/clk: 282.6 ps ahead of the top registers (mean 721.2 ps)
   fast u_bank0/clk: 183.1 ps ahead of the top registers (mean 452.1 ps)
   fast u_bank1/clk: 172.7 ps ahead of the top registers (mean 452.1 ps)
   fast u_bank2/clk: 159.3 ps ahead of the top registers (mean 452.1 ps)
   fast u_bank3/clk: 150.1 ps ahead of the top registers (mean 452.1 ps)
   partition insertion: 269.4 ps slow, 187.3 ps fast

At SS every pin is within 14 ps of the partition's insertion. At FF the far partition's pin leads by 37 ps less than the
partition's insertion, because the pads and trunk scale with the corner differently from the partition's SLVT tree.

Hold and setup after the tree
-----------------------------

The first trial found 21,693 hold misses, the worst (-505 ps) at scan-enable pins: the flow's own constraint gave
``scan_en`` and ``test_mode`` an input delay on the ideal clock, so the 700 ps tree counted against them. They now count from
the registers' mean arrival like every other input. The next trial found 7,415 endpoints; 608 paths started at ports (worst
-116 ps) and 3,404 at registers (worst -98.6 ps), and none at a partition. Hold repair stopped at its default limit of 20% of
cells in buffers (RSZ-0060), and with the limit at 40% it inserted 13,709 buffers and left 159 endpoints at -42.8 ps (scan
inputs in the staging metadata).

Setup after repair was -112.9 ps (TNS -614 ps) on two paths:

- ``rst_n`` to ``eg_valid``, through the AND with the raw reset: the reset's input delay was set against the registers' mean
  arrival, which added 718 ps to a path that the SDC bounds with ``-ignore_clock_latency``. The resets now count from the
  clock edge.
- ``scan_in[43]`` to ``u_bank3``: a 420 um input wire that no buffer had broken up yet (603 ps). Global routing repairs it.

Global routing probe
--------------------

A global route of the trial tree's database that stops before any overflow iteration (adjustment 0.25 on M2 to M7) found
77,991 overflowed tracks, most of them horizontal on M2 and M4::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2143845        583841           27.23%            21 /  1 / 36907
   M3             2658706        590575           22.21%             1 /  8 / 2063
   M4             2030704        570774           28.11%            16 /  1 / 27022
   M5             2005631        264786           13.20%             2 /  7 / 1698
   M6             1334973        315853           23.66%            10 /  1 / 9116
   M7             1216662         50276            4.13%             2 /  6 / 1185

Two thirds of the overflow lies in one 25 um square at x = 125 to 150 um, y = 275 to 300 um, in the strip between staging
pairs 0 and 1, and the rest within 75 um of it. The nets that overflow there are mostly the gated clock tree of the
descriptor pool (``clknet_*_u_control.u_pool``, 2,900 overflowed gcells) and the buses of staging pair 0 (``u_staging.u_stage0``
and ``u_stage1``, 3,460), so the pool's registers and that pair's logic crowd one spot. The full global route on these views
was stopped after 33 overflow iterations.

Runs 7 and 8: chains by clock group, then a spread placement
------------------------------------------------------------

Two more scratch runs of the top from synthesis through the tree, on partition views written from the partition's global
route 7 database (no SPEF), at 6 threads. Both stitch the chains clock group by clock group in 20 um windows (43f8564).
Run 8 adds routability-driven global placement at a target density of 0.45 instead of 0.68. Both probes are a global route
of the tree database at the flow's derating (0.25 on M2 to M7) that stops before any overflow iteration.

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints before repair
     - hold buffers
     - hold WNS (ps)
     - setup WNS (ps)
     - overflow before iterations
   * - trial (run 5 placement, chains by location)
     - 7,415
     - 13,709
     - -42.8
     - -112.9
     - 77,991
   * - 7 (chains by clock group)
     - 4,808
     - 10,479
     - +7.8
     - -119.4
     - 94,405
   * - 8 (and density 0.45, routability-driven)
     - 5,177
     - 11,222
     - +9.0
     - -136.5
     - 44,094
   * - 9 (density 0.35, routability-driven, 2248478)
     - 5,120
     - 11,705
     - +5.3
     - -127.7
     - 33,299

In both runs the worst setup path is the one listed above, ``scan_in[43]`` to ``u_bank3`` over an unbuffered 420 um input
wire, which repair at global routing breaks up. The partition pins lead the top's registers by 241 to 255 ps at SS and
133 to 166 ps at FF in run 8, against this view's insertion.

Run 7's cell area per 25 x 20 um bin of the strip after the tree was up to 98% in the middle of the strip (x = 100 to 225
um, y = 240 to 300 um) and close to zero east of x = 325 um. Every one of the 128 staging slots' 22 metadata flops spread
over about 50 x 30 um, all of them in the same 75 x 30 um area, and each of the 64 pool entries over about 40 x 15 um: the
placement follows the bit-sliced read multiplexers, so each slot's and entry's gated clock net spans the whole area. The
nets that overflow there are the repair's fan-out buffers (``net*``, among them the scan-enable tree) and synthesized logic,
then the gated clock trees of the pool entries and staging slots and the read data of staging pairs 0 and 1. Run 8's
placement peaks at 61% before the tree and halves the overflow, which stays on the horizontal layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2147449        675195           31.44%            13 /  1 / 19828
   M3             2658706        661252           24.87%             1 /  5 / 167
   M4             2030704        610114           30.04%            12 /  0 / 20031
   M5             2005591        279224           13.92%             2 /  2 / 111
   M6             1334973        345585           25.89%             8 /  0 / 3953
   M7             1216662         30162            2.48%             1 /  1 /  4

Run 8 after its tree (cells green; the partitions below the strip are drawn as their abstracts), written from the tree
database by ``scripts/layout_picture.py``: the cells still gather in the west and middle of the strip and leave its east
third nearly empty.

.. image:: ../doc/images/kitimat_rse_cts_run8.png
   :width: 500

Run 9 at a target density of 0.35 spread the cells to about x = 375 um (bins up to 53% before the tree) and left 33,299
overflowed tracks (M2 10,041, M4 20,422, M6 2,556). The flow now places the top as run 9 did. The overflow left is still far above what overflow iterations have cleared on
this design, so the top's routing waits for a change to the strip's plan for the slot metadata and the pool.

Run 10: the routed partition's views and a global route
-------------------------------------------------------

Run 10 (``make top-cts`` at 86fb1e7, 8 threads) is the first top run on partition views written from the routed and
extracted partition (route 9's ``6_final.odb`` with its SPEF, one corner a session), with the placement target lowered
from 0.35 to 0.30. Scratch run 9's strip rows held 23% cell area after placement (28% with the placer's one-site padding)
and 26.5% after the tree, and at 0.35 the placer filled x = 0 to 350 um to 31 to 35% a 25 x 20 um bin and left x = 375
to 485 um empty. At 0.30 the logic reaches x = 400 um (bins of 26 to 38% up to there); x = 425 to 485 um stays nearly
empty::

   y280:  27  28  27  24  30  33  36  28  28  22  22  33  37  34  33  23   1   4   0   0
   y260:  15  19  28  27  29  30  29  30  31  27  30  38  37  30  31  26  11   2   0   0
   y240:   2   9  24  29  30  28  27  28  31  28  29  32  29  28  27  18   8   0   0   0

Run 10 after its tree, written from the tree database by ``scripts/layout_picture.py`` (cells green; the streaming step
found no cell view for the partitions, so their outlines are not drawn below the strip):

.. image:: ../doc/images/kitimat_rse_cts_run10.png

After the tree: 74,167 cells in the strip (26.8% of its rows), 5,631 hold endpoints before repair (608 from ports, worst
-172 ps; 2,581 from registers, worst -132 ps), 12,080 hold buffers, hold WNS +7.4 ps, setup WNS -92.8 ps and TNS -360 ps,
all on scan inputs of ``u_bank3`` over the long input wire that repair at global routing breaks up. The partition pins
lead the top's registers by 246 to 250 ps at SS.

The global route of this tree database (``flow/common/route_global.tcl`` into a scratch folder, 6 threads, derating 0.25)
took 19 overflow iterations and 25 minutes and ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2147048        799489           37.24%             0 /  0 /  0
   M3             2658706        882634           33.20%             0 /  0 /  0
   M4             2030704        692198           34.09%             0 /  0 /  0
   M5             2005591        391870           19.54%             0 /  0 /  0
   M6             1334973        321879           24.11%             0 /  0 /  0
   M7             1216662         54064            4.44%             0 /  0 /  0
   Total         11393684       3142134           27.58%             0 /  0 /  0

Repair on the routed estimates (77,786 nets) was still running when this record was written, so the slack after global
routing and detailed routing are not known. The partition views will change once route 10 (new floorplan) is routed, and
the top's placement reruns from legalization on them.
