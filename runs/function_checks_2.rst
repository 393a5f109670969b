Function checks 2
=================

Run: ``.ci/run`` from a fresh clone of commit dee7207, with an empty home folder, on this machine (15 cores). It passed in
1,061 s: the model tests (40 passed), ``signoff run --only lock,design,bench,mutants`` on both levels, the partition flow
through placement with its floorplan check and the check's bad inputs, and the two early sign-off runs.

.. list-table::
   :header-rows: 1

   * - check
     - kitimat_rse
     - rse_bank
   * - bench
     - 13 of 13 items, 74 s
     - 11 of 11 items, 91 s
   * - mutants, all modules
     - 28 of 30
     - 29 of 30
   * - mutants, control logic
     - 18 of 20
     - 20 of 20
   * - mutation time
     - 732 s
     - 246 s
   * - early sign-off
     - PARTIAL, lock, sdc, constrained and exceptions pass
     - PARTIAL, 5 of 5 groups pass

Between the two records the bench gained directed FP32 and BF16 cancellation, rounding and alignment cases, strided tiles
whose offset sums carry into every bit, a minimum BIST duration and BIST over data left by traffic. The egress change of
commit dee7207 moved part of the draw. The second power-off case of the power run (commit ef57dbe) came after this run.

Each survivor and why the bench does not catch it:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``rse_carry_save.sv:53``, a majority bit of the offset adder tree stuck at 0
     - unreachable: it needs a coordinate-stride product of at least 1,800 in dimension 1, and a legal descriptor keeps every
       product below 1,024 (checked by enumerating every legal pair)
   * - ``kitimat_rse.sv:463``, the clamp enable of partition 3 tied open in functional mode
     - visible only while partition 3 is unpowered, which the RTL bench does not model; the four-state power-off simulation
       of the final netlists is to cover it
   * - ``rse_address.sv:82``, the flush of the address pipeline stuck at 0
     - unreachable: the flush comes 32 cycles after ``in_ready`` falls, when that pipeline is already empty, and a core
       reset held for 16 cycles clears it through the later stages
   * - ``rse_staging.sv:244``, the order in which staging refills the four windows
     - order only: every bank still gets a refill every 4 cycles and issues at most one flit per 4 cycles, so the port
       traces of the mutant equal the design's over all eight runs

The BF16 alignment sticky bit that survived in the first record is equivalent: it is set only when an operand is zero,
where the sticky bit cannot change the rounding (131,072 operand pairs simulated with no difference).

A rerun of ``--only lock,design,bench,mutants`` on both levels at the commit after ef57dbe, with the second power-off case in
the bench, gave the same counts: top 28 of 30 and 18 of 20 (572 s), partition 29 of 30 and 20 of 20 (294 s), and the same
survivors.
