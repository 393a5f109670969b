kitimat_rse routing 2
=====================

Run 12 continued: the top's detailed routing, its ECO on the routed partition's views, finishing, GDS and sign-off. The
build folder of the previous session survived, so the global-route database of run 12 (935db93; 0 overflow at a 0.10
layer adjustment, +10.1 ps setup and -27.2 ps hold on routed estimates) was the starting point, with the partition's
route 11 finals and views.

Detailed routing, seven iterations
----------------------------------

``make top-route`` at 2e4e574 ran the common detailed-routing script (up to iteration 7) on 12 threads. The first
iteration took 58 minutes and left 61,591 markers (the partition's first left 12,014)::

   [INFO DRT-0199]   Number of violations = 61591.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1239      0   1003      0    203      0     46      0
   EOL                  0   2874      0   1203      0    707      0    157      0     40      0     13
   Metal Spacing      262   1979      0   5623      0   3610      0    610      0    323      0     28
   Recheck              3   2062      0   1472      0   1042      0    290      0    101      0      7
   Short                0   7581    446   2921     51   2830     73    407     42    542     12      3
   eolKeepOut           0  12600      0   4136      0   4124      0    699      0    186      0     39

Iteration 1 had 58,021 markers open at 10% after 8 min 22 s. At that pace the seven iterations would not have ended
within the session, so the run was stopped, and the top got a detailed-routing script of its own that writes the database
after fewer iterations (45db862). ``-droute_end_iter`` counts from 0 and includes its last iteration, so the value of 1
there runs iterations 0 and 1.

First routing pass
------------------

``make top-route`` at 45db862 (12 threads) routed run 12's global-route database again with that script, in 2 h 40 min
(9,577 s). Iteration 0 repeated the 61,591 markers exactly; iteration 1 took 1 h 36 min and left 23,642::

   [INFO DRT-0199]   Number of violations = 23642.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    596      0    447      0     72      0     15      0
   EOL                  0   1023      0    588      0    482      0     83      0     40      0      2
   Metal Spacing      173    891      0   3107      0   1292      0    263      0    104      0      2
   Recheck              1    266      0    216      0     30      0      0      0      0      0      0
   Short                0   2081    149   1343     22   1074     17    136      6     75      0      1
   eolKeepOut           0   4008      0   1927      0   2488      0    435      0    180      0      6

No antenna violation was found after it. The comment of the script was corrected after the run to say that it runs two
iterations (a comment-only change; the stage's input stamp was rewritten for it).

Where the top is crowded
------------------------

The markers of the first pass, counted in 20 um bins from ``5_2_route_drc.rpt``, lie in the strip north of the
partitions (22,805 between y = 213 and 300 um, 834 in the register-file row above, 3 elsewhere), and most of them in two
patches::

   x 120-200 um, y 240-300 um   about 8,600 markers   10,290 cells, 34% of the area: u_control.u_pool (1,155 named
                                                        cells and most of 5,725 unnamed gates), 618 hold buffers
   x 300-360 um, y 260-300 um   about 6,000 markers    4,930 cells, 44% of the area: 1,226 hold buffers, the
                                                        staging slots' metadata registers, 380 clock buffers

(cell counts from run 12's global-route database). The descriptor pool's logic is small gates with many connections, so
it blocks M2 to M4 at a third of its area in cells; the east patch is mostly hold buffers.


The top's own cells stand in the strip north of the partitions, 485 x 142 um: 76,566 cells with 12,650 um2 of area on
run 12's global-route database (18% of the strip). They are not spread over it: no cell stands in the 20 um above the
partitions, and few east of x = 400 um; 20 um bins between x = 0 and 400 um and y = 213 and 313 um hold 26 to 57% of
their area in cells. Each partition's abstract has 642 of its 707 pins on M5 along its north edge, between x = 18.7 and
91.6 um of the partition, one every 0.114 um (M5's pitch is 0.048 um), so about every second or third M5 track over 73
um of each north edge ends in a pin.
ECO on the routed partition's views
-----------------------------------

``make top-eco`` at 40e2589 (8 threads) extracted the first-pass database (80,186 nets) and measured it on the routed
partition's views::

   before: setup -31.6 hold -26.6 slew 110 capacitance 0

The level's edits then ran on global-route estimates (``5_3_eco_clock.rpt``)::

   clock slew miss: clkbuf_0_clk/A 433.8 ps (limit 320.0 ps) on partition_tree_driver_net
   clkbuf_0_clk/Y: 287.6 ps behind the repeater and 0 pads, 365.3 ps before
   clkbuf_0_clk/Y: 362.9 ps behind the repeater and 4 pads, 365.3 ps before
   before, extracted: registers at 740.1 ps, latest partition pin at 443.4 ps, lead 296.7 ps
   after, global-route estimates: registers at 752.7 ps, latest partition pin at 481.1 ps, lead 271.6 ps

Repair on global-route estimates found no setup miss and no slew miss, and 54 hold endpoints, mended with 56 hold
buffers; 118 nets were touched. The stage's routing of the changes (iteration 0 only) took most of its 64 minutes
(3,819 s) and ended with 24,719 markers (23,642 before it); no antenna violation.

What this pass leaves open
--------------------------

- Detailed routing does not converge on this placement: 24,719 markers, mostly in the two patches above. The next
  placement has to spread the descriptor pool (cell padding or a lower density there; the strip east of x = 400 um and
  the 20 um above the partitions are almost empty) and bring down the hold buffers in the staging patch, and be judged
  at global route and in the first routing iteration.
- The ECO repairs on global-route estimates once the edits have run, since the new nets have no extracted parasitics.
  Extracted timing before it was -31.6 ps setup, -26.6 ps hold and 110 slew misses, none of which the estimates showed,
  so the ECO cannot be expected to clear what extraction sees; the finishing stage's extracted report is the measure.
- Whether the extracted misses come from the markers (shorts and detours in the two patches) was not read.

Finishing and GDS
-----------------

``make top-gds`` at 40e2589 filled, extracted and streamed the ECO database (``6_final_timing.rpt``)::

   worst slack max -31.74
   worst slack min -39.97
   tns max -142.53

The GDS was written with the partition's layout merged. With 24,719 routing markers it cannot pass drc or lvs; the whole
sign-off run was not started, for lack of session time, and neither were the project's own checks on these final data.
