rse_bank sizing: LANES
======================

Run: ORFS synthesis of ``rse_bank`` at the SS corner (``make bank-synth``) at commit 612de89 with LANES = 4, and the same
synthesis of a scratch copy of the RTL with LANES = 2.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - sustained rate
   * - 4
     - 29,939
     - 5,826
     - 1 flit per cycle (bench ``test=workload``: 1000 flits per 1,000 cycles)
   * - 2
     - 22,815
     - not counted
     - half a flit per cycle, since a 128-bit beat then takes two cycles

LANES = 2 comes nearer to the planned 24,000 cells per partition. It halves the sustained rate, which must be one flit per
cycle, so LANES stays at 4. The partition is 25% above its estimate. Most of the excess is in the count table (256 x 6 bits in
flops with one clock gate per line) and the egress FIFO (four 512-bit lines), which the function needs at any LANES. The
LANES = 2 copy was synthesized only, not simulated with the bench.
