kitimat_rse routing 6
=====================

Run 17 attacks the cause that run 16's records found for the marker patches: the flops behind the staging slots' and
the descriptor pool's clock gates are placed by their data logic over 100 um and more, and the tree grew a subtree under
each gate. Run 17 clones every gate beside its flops' clusters, builds the tree on the clock ports' nets only, stitches
the scan chains after cloning, feeds the partition pins by a trunk balanced at both corners, and carries aadacc4 (the
register files' power grid, ``ICGx8DC`` partition gates). It was built from the floorplan in the build folder of run 16
(the partition's route 12 unchanged).

Clone trials on run 16's placement
----------------------------------

Each trial ran the clone step and legalization on run 16's stitched placement (``3_2_scan_stitch.odb`` of d9b0891), then
the tree stage on the routed partition's views, in scratch folders outside the checkout on 4 or 8 threads. The first
trials were stopped once their clock structure was known.

.. list-table::
   :header-rows: 1

   * - trial
     - clones
     - tree
     - split after the tree
     - outcome
   * - run 16
     - none
     - 2,381 buffers, 2,315 of them below the staging and pool gates
     - 208 nets, 1,232 buffers
     - densest 20 um bin 48.7%, 5,792 hold endpoints, 6,098 hold cells, -18.7 ps setup
   * - ICGx2, 9.6 fF at TT
     - 2,229
     - the builder grew 3 buffers under every clone (4,092 buffers in all)
     - not reached
     - stopped
   * - same, tree on the port nets only
     - 2,229
     - 783 buffers over the gates, 315 over the flops
     - 970 nets, 2,338 buffers
     - stopped: the clones' nets were over the split's 55 ps at SS
   * - C: ``ICGx4``, 12 fF at SS
     - 1,756
     - 665 buffers over the gates, 315 over the flops
     - 63 nets, 195 buffers (24 of them the register files')
     - densest bin 40.3%, no clock pin over 60 ps at TT (worst 53.5 ps, a partition pin), 5,099 hold endpoints,
       5,757 hold cells, -39.0 ps setup

The TT budget of the first trials ignored that the tree stage splits any register clock net over 55 ps at SS on
estimates, its stand-in for 60 ps at TT on routed wires. ``ICGx4`` rises in 48 ps into 11.52 fF at SS, so trial C held
each cluster to 12 fF. ``scripts/bin_density.tcl`` on trial C's tree::

   bins of 20 um: 140, rows filled to 25.3% on average
     x = 380 to 400 um, y = 260 to 280 um:  40.3%, 16 clock buffers
     x = 300 to 320 um, y = 320 to 340 um:  38.6%, 8 clock buffers
     x = 400 to 420 um, y = 280 to 300 um:  37.7%, 25 clock buffers
     bins over 30%: 23
     bins over 35%: 5
     bins over 40%: 1

The clock arrivals of trial C's flops on estimates (a scratch probe, after repair) are tight: the 9,680 gated flops lie
between 759.5 and 795.7 ps at SS (5th to 95th percentile) and the 2,355 ungated ones between 748.7 and 805.3 ps, where
run 16's flops spread from 692.7 to 858.3 ps.

Trial C's repair reported 3,421 hold buffers against run 16's 1,671 (both lines count only the last pass of the repair,
see below: the databases hold 5,757 and 6,098). Its misses before repair, by start and end (scratch copy of the tree
stage stopped ahead of repair)::

   port to register                  621, worst -116.9 ps
   register to u_bank3                63, worst  -21.4 ps
   register to register            1,909, worst  -82.8 ps
     of them scan inputs between two gated flops   1,178, worst -39.5 ps
       (u_control.u_pool.g_entry[61].base_q[2] -> g_entry[60].base_q[2]/SI)

The chains had been stitched by gate before the gates were cloned, so a chain crossed from one pool entry's clone to the
next at almost every bit. The clone step now runs at the start of scan stitching, so that each clone's flops form a clock
group of their own (flow/common/scan_order.tcl). The far partition's pin also led by only 112 ps at FF against 160.7 ps.

Partition pins at both corners
------------------------------

A 90 um trunk stage is about 15 ps of wire at both corners and 38 or 24 ps of cell delay at SS or FF, so it is slower at
SS by only 1.37 times, where every pad cell is slower by 1.5 to 2.1 times. Run 16 tapped each gate at its nearest trunk
buffer, so ``u_bank3`` had four trunk stages more than ``u_bank0``, and ``u_bank0``'s 11 ``BUFx2`` pads met it at SS but
left its pin 35 ps apart at FF. The trunk now runs to the middle of the gates' row, where it drives the tree and two
equal branches, and the pads ahead of the tree's driver and each gate are chosen by their SS and FF delays, measured in
the stage::

   pad BUFx2_ASAP7_75t_SL: 19.5 ps at SS, 11.5 ps at FF
   pad BUFx2_ASAP7_75t_L: 25.4 ps at SS, 13.7 ps at FF
   pad BUFx2_ASAP7_75t_R: 35.0 ps at SS, 17.3 ps at FF
   pad HB1xp67_ASAP7_75t_R: 58.6 ps at SS, 27.5 ps at FF

A levelling step for the port registers was tried with the trunk on a scratch tree (pads under their early flops, late
ones moved one net up, six rounds). It held them within 20 ps of their mean at its own step, but after the trunk and
legalization the ungated port registers read about +85 ps and the gated ones about -93 ps at SS, against -29.3 to +48.4 ps
on run 16's tree, and hold before repair fell to -237 ps. It was taken out, and the port registers' spread is only
reported.

Run 17 to the tree
------------------

``make top-cts`` ran the floorplan, power grid, placement, stitching with the clones, legalization and the tree stage at
3f694e8 (the tree stage twice before that, at b6eb210 with the chains stitched ahead of the clones and the old trunk,
and at 70e7a88, which stopped in the new port report). From ``logs/3_2_scan_stitch.log`` and ``logs/4_cts.log``::

   clone_clock_gates: 449 gates, 1778 clones
   [INFO CTS-0011]  Clock net "clk" for macros has 2199 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2467 sinks.
   split_clock_nets: 53 nets split by 172 buffers
   partition clock trunk and branches: 9 buffers
   slow u_bank0/clk: 251.6 ps ahead of the top registers (mean 684.4 ps)   ... u_bank3 252.5 ps
   fast u_bank0/clk: 154.1 ps ahead of the top registers (mean 445.6 ps)   ... u_bank3 154.7 ps
   partition insertion: 240.2 ps slow, 160.7 ps fast
   port registers slow: 1251 at 714.2 ps (all registers 684.4 ps), -64.5 to +81.6 ps of their mean
   port registers fast: 1251 at 473.3 ps (all registers 445.6 ps), -53.2 to +66.9 ps of their mean
   hold misses, port to register D: 614, worst -189.0 ps
   hold misses, register to register SI: 940, worst -108.7 ps
   hold misses, register to register wdata_in: 711, worst -147.8 ps
   [INFO RSZ-0046] Found 4664 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 119 hold buffers.
   hold misses, register to register D: 19, worst -17.6 ps

The repair's last line counts only its last pass. A count of the cells named ``hold*`` in each database (a scratch
probe) gives the real figures, and the earlier records, which took them from that line, understate them:

.. list-table::
   :header-rows: 1

   * - database
     - RSZ-0032 line
     - cells named ``hold*`` (``HB4xp67`` among them)
   * - run 16, tree stage
     - 1,671
     - 6,098 (6,095)
   * - run 16, global route
     - 2,283
     - 8,351 (6,093)
   * - trial C, tree stage
     - 3,421
     - 5,757 (5,753)
   * - run 17, tree stage
     - 119
     - 7,239 (7,215)
   worst slack max -0.09
   worst slack min -17.65

.. list-table::
   :header-rows: 1

   * - tree stage, placement estimates
     - run 16
     - run 17
   * - clock buffers built by the tree, split buffers
     - 2,381 and 1,232 (208 nets)
     - 1,008 and 172 (53 nets), with 1,778 clones
   * - partition pins ahead of the top's flops, SS
     - 241.8 to 250.8 ps (insertion 239.2 ps)
     - 249.4 to 252.5 ps (insertion 240.2 ps)
   * - same, FF
     - 128.2 to 162.9 ps (insertion 159.7 ps)
     - 151.3 to 154.7 ps (insertion 160.7 ps)
   * - clock pins over 60 ps at TT (scratch probe)
     - 4 (partition pins, up to 70.2 ps)
     - 1 (``u_bank1/clk``, 65.3 ps)
   * - hold endpoints before repair, hold cells in the database
     - 5,792 and 6,098
     - 4,664 and 7,239
   * - setup and hold after repair
     - -18.65 and +7.31 ps
     - -0.09 and -17.65 ps (19 endpoints left, where hold buffers would break setup)
   * - densest 20 um bin (``scripts/bin_density.tcl``)
     - 48.7%
     - 46.1% (x = 300 to 320 um, y = 320 to 340 um, 4 clock buffers); the staging patch at 40.3% with 18
   * - stage time
     - 1,195 s
     - 847 s

Run 17 holds 19% more hold cells than run 16. Its misses before repair are led by scan inputs (940, worst -108.7 ps),
the register files' write data (711, worst -147.8 ps) and the input ports (614, worst -189.0 ps). A scratch report on
trial C's tree before repair shows the ports' share: ``in_data[*]`` starts 512 of its 621 port misses, timed against a
minimum input delay of 0 from the flops' mean arrival, so the 5% derates over about 650 ps of insertion on the capturing
flop's side and the 10 ps of uncertainty must be made up by the input path. These classes, not the gated trees, now set
the hold cells.

The trunk's tree driver now sits at the middle of the strip, so the top's flops arrive later than in run 16 (684.4 ps at
SS against about 679 ps), which adds about 0.5 ps of derate per 10 ps. The port registers still spread 146 ps at SS,
against 62.5 ps that sign-off allows at the routed top; that item stays open.

Sign-off's logic checks on the cloned netlist
---------------------------------------------

``signoff run signoff/kitimat_rse.toml --only equiv,structure,crossings -D stage=4_cts`` read the tree stage's database,
first that of b6eb210 (clones after stitching) and then run 17's at 3f694e8 (``build/signoff_cts17``)::

   PASS  structure    6 of 6 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  crossings    13 of 13 items passed, 86 s

The scan flush of all 47 chains (``make gate-placed-netlists`` and ``make sim-scan`` on that database with the routed
partition) passed: ``SCAN PASS: 47 chains shifted 1023 times``.

Run 17's global route, stopped
------------------------------

``make top-grt`` at 518c3b6 (the stage now prints the time of each step). From ``logs/5_1_grt.log``::

   step pin_access done at 237 s
   [INFO GRT-0303] Global routing runtime = 00:10:18
   Total overflow 0; M2 38.98%, M3 32.97%, M4 38.79%, M5 16.16%, M6 27.93%, M7 1.78%
   step global_route done at 856 s
   worst slack min -115.49      (u_ingress.write_data[161]/D, from in_data[161])
   [INFO RSZ-0034] Found 773 slew violations.
   [INFO RSZ-0038] Inserted 1171 buffers in 757 nets.
   step repair_design done at 2139 s
   step repair_setup done at 2352 s
   [INFO RSZ-0046] Found 1780 endpoints with hold violations.
      470 |       0 |     152 |            0 |    +0.2% | -118.133 | -41185.133 | u_crossbar.read_line[12]$_DFF_P_/D

Routing itself took 10 minutes (run 16: 28) with no overflow and layer use within a point of run 16's, but the hold
repair was still at -118.1 ps and -41.2 ns of TNS after 470 iterations (about 45 minutes), and the stage was stopped
there. The worst path before repair shows the cause: the input port's reference flop, behind a clone on the gates'
tree, is clocked at 384.2 ps at FF, and the capturing flop on the register tree at 641.9 ps, 116.3 ps of it in the tree
builder's delay buffer ``delaybuf_0_9194``. The builder had placed that buffer at x = 121 um, y = 306 um, on the way from
the clock port to the tree's root. The trunk then moved the tree's driver to the middle of the strip (x = 242 um), so
the register tree's clock ran 120 um west to the delay buffer and back to its root at x = 242 um, y = 279 um, which
placement estimates hid and global-route estimates did not. The tree stage now moves every delay buffer of the builder
beside the buffer that it feeds once the trunk is laid (cfb25f3, run 18).

Run 18 to the tree
------------------

Run 18 (cfb25f3) carries the review's fixes and the delay buffers' move: ``ICGx5`` clones at 11 fF with the stage's wire
estimate of 0.172 fF/um (S10), leads balanced on nominal arrivals with the stage stopped on a pin more than 20 ps off its
insertion (S9), the port report taken before the constraints release scan enable and test mode (S8), and the tree
builder's delay buffers moved beside their loads once the trunk is laid. The settings change took it from the floorplan.
From ``logs/3_2_scan_stitch.log`` and ``logs/4_cts.log``::

   clone_clock_gates: 449 gates, 2236 clones
   [INFO CTS-0018]     Created 785 clock buffers.      (gates and clones)
   [INFO CTS-0018]     Created 313 clock buffers.      (flops)
   split_clock_nets: 13 nets split by 41 buffers
   tree delay buffers moved to their loads: 4
   slow u_bank0/clk: 257.6 ps ahead of the top registers (mean 669.7 ps)   ... u_bank3 258.4 ps
   fast u_bank0/clk: 149.5 ps ahead of the top registers (mean 427.1 ps)   ... u_bank3 150.1 ps
   port registers slow: 1251 at 666.4 ps (all registers 669.7 ps), -32.0 to +30.1 ps of their mean
   port registers fast: 1251 at 426.8 ps (all registers 427.1 ps), -19.7 to +24.2 ps of their mean
   hold misses, port to register D: 598, worst -112.8 ps
   hold misses, register to register SI: 857, worst -56.3 ps
   hold misses, register to register wdata_in: 662, worst -58.5 ps
   hold misses, register to register D: 39, worst -22.3 ps
   [INFO RSZ-0046] Found 4356 endpoints with hold violations.
   worst slack max 19.28
   worst slack min 6.83

.. list-table::
   :header-rows: 1

   * - tree stage, placement estimates
     - run 16
     - run 17
     - run 18
   * - clones; tree buffers; split buffers
     - none; 2,381; 1,232
     - 1,778; 1,008; 172
     - 2,236; 1,123; 41
   * - partition leads against the insertion, nominal, SS / FF
     - derated only: +2.6 to +11.6 / -31.5 to +3.2 ps
     - -2.7 to +0.3 / -16.6 to -13.4 ps
     - +15.3 to +18.2 / -13.8 to -10.6 ps
   * - port registers about their mean, SS / FF
     - -29.3 to +48.4 / -23.6 to +35.9 ps (scratch probe on run 16's tree)
     - not measured in the functional mode (S8)
     - -32.0 to +30.1 / -19.7 to +24.2 ps
   * - hold endpoints before repair; hold cells in the database
     - 5,792; 6,098
     - 4,664; 7,239
     - 4,356; 4,954
   * - setup and hold after repair
     - -18.65 and +7.31 ps
     - -0.09 and -17.65 ps
     - +19.28 and +6.83 ps
   * - clock pins over 60 ps at TT (scratch probe)
     - 4, up to 70.2 ps
     - 1, 65.3 ps (``u_bank1/clk``)
     - 1, 65.3 ps (``u_bank1/clk``)
   * - densest 20 um bin
     - 48.7%
     - 46.1%
     - 42.0% (x = 380 to 400 um, y = 260 to 280 um, 21 clock buffers)
   * - stage time
     - 1,195 s
     - 847 s
     - 827 s

The delay buffers' move made the register tree faster by the detour, and the pads then left the four pins 15 to 18 ps
early at SS and 11 to 14 ps late at FF on nominal arrivals, inside the stage's 20 ps stop but outside the design
review's target for S9. The port registers are now within 32 ps of their mean at both corners on estimates, against the
62.5 ps that sign-off allows.

Run 18's global route
---------------------

``make top-grt`` at cfb25f3, 12 threads. From ``logs/5_1_grt.log``::

   step pin_access done at 249 s
   [INFO GRT-0303] Global routing runtime = 00:11:52
   Total overflow 0; M2 38.85%, M3 32.88%, M4 38.45%, M5 15.83%, M6 28.24%, M7 1.56%
   step global_route done at 961 s
   worst slack min -46.14
   [INFO RSZ-0034] Found 752 slew violations.
   [INFO RSZ-0038] Inserted 1167 buffers in 743 nets.
   step repair_design done at 2189 s
   step repair_setup done at 2243 s
   [INFO RSZ-0046] Found 568 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 842 hold buffers.
   step incremental_route done at 3117 s
   step repair_antennas done at 3119 s
   worst slack max -8.54
   worst slack min 9.55

.. list-table::
   :header-rows: 1

   * - global route, routed-wire estimates
     - run 16
     - run 18
   * - overflow, routing time
     - 0 after 26 iterations, 28 min
     - 0, 12 min
   * - worst hold before repair; hold endpoints
     - -98.9 ps; 1,290
     - -46.1 ps; 568
   * - hold cells in the database after the stage
     - 8,351
     - 5,796
   * - setup and hold after repair
     - -17.85 and -0.93 ps
     - -8.54 ps (one endpoint) and +9.55 ps
   * - slew misses left
     - 37
     - 61 (worst 499 ps at ``u_control.u_pool.g_entry[42].u_gate.u_icg_clone_4/ENA``)
   * - densest 20 um bin
     - 49.4% (196 leaf buffers)
     - 42.8% (x = 380 to 400 um, y = 260 to 280 um, 21 clock buffers)
   * - stage time
     - 5,942 s
     - 3,154 s

The stage took half of run 16's time. Slew repair on the routed estimates is now its longest step (1,228 s for 752
misses), and hold repair took about 15 minutes. The 61 slew misses left are mostly the enable nets of the pool entries'
clones, which fan out to up to 18 clones over 140 um; the ECO repairs slew again on the extracted database, and the
clone step may give such an enable a buffer of its own per cluster in a later run.

Detailed routing of run 18 started at 10:25 (``make top-route``, 14 threads), first its checkpoint session (iterations
0 to 2), then the session that routes to the end. Its first iteration stood at 60% with 14,226 markers after about 20
minutes (``logs/5_2_route_checkpoint.log``), where run 16's had 21,327 at the same point. This record does not yet have
its result.
