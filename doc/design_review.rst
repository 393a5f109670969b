Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the
plan. Each finding below came with a failing case, and the plan was changed before the RTL was written. A second reading of
the plan added findings S1 to S6. Later changes to the plan's budgets were reviewed the same way, from S7 on, and a fix
that is still open says so. The last column names the test or run that covers each case. Bench runs are named by their
plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Bank 0 finishes lines 0, 4 and 8 in consecutive flit slots while ``eg_ready`` is low. With a single line buffer,
       line 4 arrives before a registered ``hold`` can stop picks and overwrites line 0.
     - high
     - Four-line egress FIFO per partition. ``hold`` is raised from its free count early enough for every flit already
       past the pick point.
     - ``test=backpressure``; FIFO overflow assertion in the partition
   * - R2
     - Tiles 0 to 7 are active and tile 8 is queued. A flit for tile 8 stalls the port while owed flits for tile 0 wait
       behind it, so nothing completes. After a power-off abort, the first late flit of an aborted tile stalls the port.
     - high
     - Every queued descriptor accepts flits through a 64-entry tile-ID CAM. Flits of unknown or aborted tiles are dropped
       and counted, and ingress never stalls on a lookup.
     - ``test=skew``, ``test=power``
   * - R3
     - Sixteen ranks interleaved flit by flit put 16 flits for line 0 into one bank, which issues one per 8 cycles without
       forwarding. The rate falls to about 942 flits per 1,000 cycles (653 at 32 ranks).
     - high
     - The bank forwards a new sum and count to the next beat of the same line, so same-line flits issue in consecutive
       slots. The scheduler holds only a younger entry behind an older one of the same line.
     - ``test=workload`` (``FIGURE flits_per_kcycle``), ``test=same_line`` (64 ranks)
   * - R4
     - Counts (16, 16) with strides (1, 128) map coordinates (0, 0) and (0, 8) to line 0 mod 1024, so two lines are summed
       together. Counts (2048, 1, 1, 1) alias alike.
     - high
     - A push is rejected when its span exceeds 1,024 lines or when its dimensions do not nest. Overlap with a queued tile
       is checked at push.
     - ``test=skew``
   * - R5
     - Bank 1 picks slot 32, then slot 34 while slot 33 waits. A plain head and tail pointer either drops slot 33 or cannot
       reuse slot 34.
     - medium
     - Window entries carry their slot number, and slots are freed one by one into a shared free list (see S1). With
       forwarding covering every same-line spacing, each bank issues in arrival order, but the four banks still free
       slots in any order.
     - ``test=skew`` (same-line pairs interleaved with other lines); assertion that no live slot is overwritten
   * - R6
     - The isolate flop is a scan flop and toggles during shift, so the AND clamps on every partition ``scan_out`` cut the
       partition chains in some cycles.
     - high
     - Clamp enable is the isolate flop AND NOT ``test_mode``, held by case analysis in the shift mode.
     - scan shift simulation (``sim-scan``) of the final netlists through every chain; on the placed netlists all 32
       partition chains flushed through their clamps (run record "Gate-level simulations 1")
   * - R7
     - A core reset while the rail is off. If reset releases the clamps, unknowns from unpowered outputs reach always-on
       flops. If reset keeps them set, an ordinary power-on never leaves isolation.
     - high
     - Core reset puts the power controller into the off state. On release it restores when ``pm_off_req`` is low and
       acknowledges when it is high.
     - ``test=power``; four-state power-off simulation (``sim-power-off``) of the final netlists, which passed on the placed
       netlists with a core reset while the rail was off (run record "Gate-level simulations 1")
   * - R8
     - A 64-rank tile wraps a 6-bit count. The 64th contribution writes 64, which reads 0, so the line never finishes.
     - high
     - The count holds contributions already summed (0 to 63), and the last contribution is the one that finds rank count
       minus 1. Rank counts outside 1 to 64 are rejected at push.
     - ``test=same_line``
   * - R9
     - A 25 um offset from a die-centred supply grid leaves no VSS bump within 52 um of any edge, and 24 VSS bumps return
       the current of 35 supply bumps.
     - high
     - The die outline and the bump origins are chosen together, so every rail has a bump within 25 um of each edge it
       reaches. A script writes the sites from the floorplan.
     - top-level ``ir`` check; bump map picture in the run record
   * - R10
     - The centre site's pad straddles the channel between partitions 1 and 2, so it becomes VDD_AO and leaves 100 um
       between VDD_SW columns.
     - high
     - A site over a partition or over the channel between two is VDD_SW, and each partition has at least two VDD_SW
       bumps. The drop limit is shared as 0.4% in the partition and 2.0% at the top.
     - top-level ``ir`` check at 2.0%, partition ``ir`` check at 0.4%
   * - R11
     - A partition planned at 54% from the synthesis count grows 8 to 24% through scan, tree, repair and hold buffers, which
       reaches 57 to 63%, and the stacked macros leave no height to grow into.
     - medium
     - The partition outline is sized for the routed cell area. Growth widens it, and the strip takes the extra die height.
     - layout check (``layout-check``) of routed utilization against 54%; 52.4% on the partition's clock-tree database
       (run record "Layout checks 1"), routed figure not yet measured
   * - R12
     - The cell ceilings allow three times the estimate, because synthesis passes up to 1.5 times the ``cells`` setting.
     - medium
     - None. ``cells`` stays at twice each level's estimate because synthesis settings alone move the count by half. The
       54% utilization and the die-area goal bound the area.
     - size check at each level; utilization check
   * - S1
     - Sixty-four ranks interleaved flit by flit send 64 consecutive flits to bank 0. With fixed 32-slot queues, bank 0's
       queue is full after about 43 cycles, ingress blocks the idle banks, and the rate falls to about 504 flits per 1,000
       cycles.
     - high
     - All 128 slots come from one free list, and each bank keeps its arrival order as a linked list of slot numbers. Peak
       occupancy for this case is 96 slots.
     - ``test=same_line`` (64-rank rate)
   * - S2
     - Flits left in staging at power-off are issued after restore into lines that a new tile now uses, and are summed into
       it.
     - high
     - After ``in_ready`` falls, picks stop and issued beats finish. Staging, the free list, the windows and the address
       pipeline are then cleared before ``pm_off_ack`` rises.
     - ``test=power``: a second power-off with at least 73 flits in staging, then a new tile on the same lines; a copy of
       the RTL without the flush fails it
   * - S3
     - With ``tck`` static and ``trst_n`` tied low, the TAP's flops keep their power-up values, and a BIST start bit that
       comes up as 1 overwrites the descriptors and lines.
     - high
     - The raw ``trst_n`` is ANDed into the BIST request before it leaves the ``tck`` domain, so no ``tck`` edge is needed.
     - ``test=jtag``; ``test=resets``
   * - S4
     - Egress must send the line of buffer line 100 of a tile with base 100 to the destination address itself, but the base
       sits in a register-file word whose read port serves the address unit.
     - high
     - Each entry keeps its buffer base in flops beside the CAM. ``eg_addr`` is the destination plus
       ((line - base) mod 1024).
     - ``test=skew`` and ``test=jtag`` (bases from 100 to 1020, 128 flits wrapping past line 1023)
   * - S5
     - An aborted tile is queued again under the same ID while an old flit is still in the router, and the old flit counts
       as a contribution to the new tile.
     - medium
     - None in hardware, because the engine cannot tell an old flit from a new one. The interface states that an aborted or
       reset tile ID must not be reused until its old flits have been dropped.
     - integration rule in the interface specification
   * - S6
     - The last line of a tile waits on ``eg_*`` while ``eg_ready`` is low, and a design that counts lines when they are
       picked pulses ``tile_done`` before the data has left.
     - high
     - A line counts only in a cycle with ``eg_valid`` and ``eg_ready`` high, and ``tile_done`` follows the last such cycle.
     - ``test=backpressure``
   * - S7
     - The partition's insertion is budgeted and balanced at SS alone (255 ps), but the clock report holds each partition's
       flops within 30 ps of the top flops' mean at both corners. The partition's SLVT tree falls from 239.2 to 159.7 ps at
       FF (0.67) and the top's flops from 718.3 to 447.6 ps (0.62, run 12). On run 14's final data ``u_bank3`` is +4.6 ps
       at SS and +37.8 ps at FF (``u_bank2`` +6.8 and +30.9 ps). Brought to 0 at SS by 4.6 ps of delay ahead of the top's
       registers (2.9 ps at FF), it is still +34.9 ps at FF, and hold into it at FF loses those 35 ps on top of the 45 ps
       of derate. ``u_bank0`` is -51.0 ps at SS, because the lead is set on placement estimates and not again after
       routing.
     - medium
     - Closed. The trunk now runs to the middle of the gates' row with equal branches, and its pads are chosen for both
       corners. Run 17's tree stage puts the four pins within 12 ps of the insertion at both corners on estimates, but
       see S9. On the routed run 18 with its third ECO and the marker repair (9bff474), ``make clock-report`` on the
       final data and both levels' extraction puts the partitions' flops -23.9 to +0.1 ps from the top flops' mean at
       SS and +4.4 to +26.0 ps at FF, within 30 ps at both corners, and flat hold at FF passes (record "kitimat_rse
       routing 8").
     - ``make clock-report`` at both corners; sign-off's ``clocks`` and ``slack`` checks on the routed top (hold at FF)
   * - S8
     - The tree stage of run 17 at 70e7a88 stopped in its port report: case analysis on ``scan_en`` and ``test_mode``
       was set with no timing update, so ``isolation[0].u_copy/isolated`` had no slow-corner arrival. 3f694e8 dropped
       the case analysis, and its report then counts the test clocks' arrivals too (port registers at -64.5 to +81.6 ps
       of their mean at SS), which is not sign-off's functional mode.
     - medium
     - The report now runs before the constraints release scan enable and test mode (cfb25f3). On run 18's tree the port
       registers lie -32.0 to +30.1 ps about their mean at SS and -19.7 to +24.2 ps at FF. The spread of run 17's log is
       not used as a figure. On the routed run 18 sign-off's ``clocks`` finds them up to 83.4 ps from their mean at SS
       and 70.1 ps at TT (35 of 1,251 over 62.5 ps, the egress beat[0] registers late), so the estimate does not hold
       after routing (record "kitimat_rse routing 7").
     - tree stage's port report on the next run
   * - S9
     - The tree stage compares the partition pins' lead, taken on arrivals with the late derate of 1.05, with the view's
       insertion, which is nominal. Run 17's FF leads of 151.3 to 154.7 ps are 144.1 to 147.3 ps nominal against
       160.7 ps, so the partitions' flops are 13 to 17 ps late at FF and top-to-partition hold loses that much (SS is
       within 3 ps nominal). The pads cannot close it: the correction needs an SS to FF ratio of 5 to 8, the pads give
       1.5 to 2.1, and the loop ends outside its own tolerance without an error.
     - medium
     - Open. The leads are now compared on nominal arrivals and the stage stops on a lead more than 20 ps off
       (cfb25f3). Run 18's tree leaves +15.3 to +18.2 ps at SS and -13.8 to -10.6 ps at FF, so a delay with a low SS to
       FF ratio on the gates' path (wire or a trunk stage) is still needed. On the routed run 18 (third ECO, marker
       repair) the clock report is within 30 ps at both corners and flat hold at FF passes (S7), so the error stays
       within the bar there; the tree stage's comparison is not fixed.
     - tree-stage lead report; flat timing, hold at FF across the boundary; S7's clock report
   * - S10
     - Port registers against sign-off's bar of 62.5 ps from the mean of all ``clk`` registers: on run 17's tree
       before the trunk (scratch), ``u_egress.beat[0].out_data[90]`` is at +66.8 ps at SS and three more are over. 40 of
       the 53 nets that the tree stage split are clone outputs whose clusters the clone step estimated at 10.1 to
       11.9 fF, because it takes 0.145 fF/um of wire and a 20 ps input slew where the stage's estimate uses 0.172 fF/um
       and the clone clock pins see up to 73 ps. Each split adds a buffer level under the clone.
     - medium
     - Clones are now ``ICGx5`` at 11 fF with the stage's 0.172 fF/um (cfb25f3). Run 18's tree splits 13 nets with 41
       buffers (run 17: 53 and 172), and its port registers lie within 32 ps of their mean on estimates. Open: sign-off's
       ``clocks`` on the routed run 18 fails port skew at 83.4 ps (SS) and finds no clock pin over 60 ps at TT.
       A scratch probe of the first ECO's final data (the flow's extraction, SS with the late derate; not sign-off's
       figures) finds the late port registers behind egress gate clones (``u_egress.u_out_head_gate`` clones 1 and 2,
       ``u_egress.beat[0].u_out_gate`` clones 16 and 18, ``u_egress.beat[1].u_out_gate`` clones 2, 4 and 5) whose
       feeding leaves arrive 49 to 60 ps after the port registers' mean of 716.9 ps and whose ``ICGx5`` adds 42 to
       52 ps. The likely cause is that the tree balances each clone's clock pin with the registers as a sink, so the
       clone's own delay and its subtree come on top; the remedy for a next tree is to clock these clones earlier by
       that delay (record "kitimat_rse routing 8"). On the routed run 18 the threshold-voltage swap stage (7175ae1)
       takes the 9 gates in front of late port registers from ``ICGx5_ASAP7_75t_R`` to ``_SL`` and the 4 leaf buffers
       that feed the gates of registers over the limit from ``BUFx8_ASAP7_75t_L`` to ``_SL`` (no wire changes); moving
       the clones' clock pins up the tree was probed and gained 3 ps on estimates. Sign-off's ``clocks`` at 7175ae1
       then passes port skew at 60.6 ps (SS), 57.3 ps (TT) and 55.3 ps (FF) (record "kitimat_rse routing 9"); closed,
       with 1.9 ps to spare at SS. A next tree should still clock these clones earlier.
     - tree-stage split count and port report; sign-off's ``clocks`` on the routed top
   * - S11
     - The Test section said that chains ordered by clock group let neighbouring stages share a subtree. With the
       groups now 2,227 clone nets of about 4.4 flops, 5,920 of 10,488 direct flop-to-flop hops on run 17's placement
       change clock net. Run 17's tree has 940 scan-input hold misses before repair (worst -108.7 ps), all repaired.
     - low
     - The Test section is corrected.
     - tree stage's hold summary, scan-input row
