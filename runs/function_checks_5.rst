Function checks 5
=================

The interface specification (Power sequence) and the integration notes (Power-off sequence, step 5) now give the edge of
``pm_off_ack`` for a power-off request that the engine first sees during the restore after a core reset. Edge e is the
e-th rising edge of ``clk`` at which ``rst_n`` is high, and r the edge at which ``pm_off_req`` is first high.

The bench run ``power_restore`` raises the request at r = 1 to 27 (k = r - 1 = 0 to 26; before this change k stopped at
23) after an 18-cycle core reset, with ``eg_ready`` high throughout and a flit offered in every cycle, and now fails when
``pm_off_ack`` does not rise at the edge that the specification gives:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - r
     - ``pm_off_ack`` high from
     - edge of the request (as the run prints it)
   * - 1 and 2
     - edge 4 (the request meets the end of the reset, and the partitions stay off)
     - 4 and 3
   * - 3 to 23
     - edge 61 (counted from edge 24)
     - 59 down to 39
   * - 24 to 27
     - the 38th edge of the request
     - 38

``in_ready`` stayed low from the fourth edge of the request until the restore in every case, as the run already checked.
The RTL is unchanged.

The new check was seen to fail on a bad input: with the expected edge for r = 3 to 23 set one edge later in a scratch copy
of the testbench (``62 - k`` in place of ``61 - k``), the run printed ``BENCH FAIL ... power_restore: k 2, pm_off_ack high
from edge 59 of the request, 60 expected`` and the same for every k up to 22.

``signoff run -j 4 signoff/kitimat_rse.toml --only lock,design,bench,coverage,mutants`` on this testbench (13 min 53 s
wall): lock, design, bench (17 of 17 items), coverage and mutants passed. The 12 runs took 24.3 s of simulation together,
``power_restore`` 0.96 s of it. Coverage is 96.35% of lines and 95.12% of branches, mutants 29 of 30 and 18 of 20 in the
control logic, with the three survivors that function checks 3 explains. The layout and its sign-off are not affected, since
only the testbench changed.

The top's whole sign-off was run again on run 19's final data at ea39a48, the commit that holds this testbench:
``signoff run -j 12 signoff/kitimat_rse.toml --out build/signoff_whole/kitimat_rse --record`` gave SIGNOFF PASS with 29
checks in 63 min 41 s (drc the last, at 3,804 s), beside route 13's report of the partition for the levels check. Its
figures are those of the run at 2b2afb0 (kitimat_rse routing 10): setup +11.6 ps, hold +4.66 ps, port skew 56.1 ps at SS,
IR drop 1.83%, 261.0 mW, drc 0 judged markers, 0 router violations. The 15 figures that ``--record`` writes left
runs/signoff.csv unchanged. Here the bench took 22.5 s of simulation.
