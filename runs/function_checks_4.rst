Function checks 4
=================

The core reset ports were repaired at 8f7a39c. Before it, the top gated ``in_ready`` and ``eg_valid`` with the raw
``rst_n`` pin, while the ingress captured flits on its own ``in_ready`` flop and the egress counted deliveries on its own
``out_valid``, both cleared two to three cycles later by the synchronized core reset. The engine and the pins then
disagreed in those cycles: with a line waiting on ``eg_*`` and ``eg_ready`` rising just before ``rst_n`` fell, the pin had
already dropped ``eg_valid``, yet the tile counters took the delivery and ``tile_done`` pulsed for a line that never left.
Both outputs also changed between clock edges. Separately, the power controller opened ``in_ready`` for one cycle at the
end of the restore after a core reset when a power-off request had already been sampled. The pins are now the flops
themselves, and ``accept_flits`` is gated with the sampled request.

Three runs were added to the testbench, written from the interface specification (Resets, Tile done, Ingress). The
shared reset monitors were brought to the Resets row at the same time: ``in_ready``, ``eg_valid``, ``pm_off_ack`` and
``pm_idle`` are judged from the fourth rising edge after ``rst_n`` falls, a ``tile_done`` during a core reset is allowed
only for a tile whose last line left by the first edge, and every ``clk``-domain output must change only at a rising edge
of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - run
     - case
     - RTL before 8f7a39c
   * - ``reset_egress``
     - 24 core resets with the last line of a one-line tile held on ``eg_*``, ``rst_n`` falling at a random point before
       edge 1 and ``eg_ready`` rising so that the delivery lands at edge 0, 1, 2 or 3, or not at all
     - fails: ``eg_valid`` falls 894 ps after an edge, and ``tile_done`` comes for a line that was not delivered
   * - ``reset_edges``
     - four resets with a line waiting and ``in_ready`` high, ``rst_n`` falling and rising 525 ps after an edge and then
       at random points
     - fails: ``in_ready changed between rising edges of clk: 525 ps after an edge``, and the same for ``eg_valid``
   * - ``power_restore``
     - ``pm_off_req`` raised k = 0 to 23 edges after an 18-cycle core reset ends, a flit offered in every cycle
     - fails: ``in_ready was high before the restore for k = 2 3 4 ... 22``

The old RTL also fails ``resets``, ``reset_apb`` and ``jtag`` on the edge check. Test ``power_restore`` fails there for
k = 2 to 22, one edge earlier than a count from the release edge gives, because the one-cycle ``in_ready`` falls at the
26th edge after ``rst_n`` rises, which for k = 23 is only the third edge of the request.

On the repaired RTL, ``signoff run -j 4 signoff/kitimat_rse.toml --only bench`` passed all 12 runs (17 of 17 items, 96 s
wall); the runs took about 25 s of simulation in all, the longest ``skew`` (4.0 s) and ``reset_egress`` (4.2 s). The
partition's bench passed 14 of 14 items. CI from a fresh clone at e2635f3 with an empty HOME passed ("ci: every check
passed", 29 minutes beside the partition's detailed routing): coverage 96.35% of lines and 95.12% of branches at the top,
98.41% and 98.41% in the partition; mutants 29 of 30 and 18 of 20 at the top, 29 of 30 and 20 of 20 in the partition,
with the survivors that function checks 3 explains.

The interface figures that the specification now gives for the power sequence, the wait states and the counters were
measured in a scratch testbench on the same RTL (zero delay, ideal clocks, two seeds), which is not kept. Two claims did
not hold and were written as measured: ``in_ready`` rises at the 26th edge after ``rst_n`` rises, not the 25th (32 of 32
cases), and ``pm_off_ack`` came at edge 39 in 48 of 140 cases where ``eg_ready`` was low at the request and released
during the drain. RTL simulation shows no metastability, so each figure that counts edges from an asynchronous pin holds
one edge later when the pin changes within a setup time of an edge.
