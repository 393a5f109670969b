kitimat_rse placement 1
=======================

Runs: ``make top-timing`` on the synthesized top (48,225 cells, 12,197 flops) with the partition's abstract and timing view
from the placed partition of `rse_bank placement 1 <rse_bank_place_1.rst>`_. Die 485 x 335 um (1.45:1), four partitions of
110.4 x 189 um in a row along the south edge with 8.7 um channels, a strip of 142 um above them with the twelve register
files along its north edge. The strip is much taller than the planned 58 um because the top's own logic is three times its
estimate. Scan: 13 chains of 912 flops on ``clk``, one of 271 on ``pclk`` and one of 80 on ``tck``.

First run (commit dc775b8): the partition's timing view was written from the placed database, whose clock net was still one
unbuffered net of 5,800 sinks. The view gave the clock pin 1,668 to 4,359 ps of insertion::

    timing_type : min_clock_tree_path  values("1668.28906");
    timing_type : max_clock_tree_path  values("4359.29688");

Every path through a partition pin was off by nanoseconds, and repair worked for more than 30 minutes on them::

    worst slack max -1041.88
    tns max -535923.88
    worst slack min -1445.95

Fix (commit 2e63198): the view session builds a trial clock tree (not saved) before writing the view, which gives
265 to 387 ps of insertion at SS, near the 200 ps that the partition's own tree will target.

Second run, at commit 2e63198 in a separate build folder: 709 endpoints still fail, in two groups.

.. list-table::
   :header-rows: 1

   * - startpoint -> endpoint
     - worst slack (ps)
     - endpoints
   * - ``u_control.u_power.isolate`` -> egress and pool registers through the clamps
     - -151.9
     - 690
   * - ``u_bank<b>/line_valid`` -> ``u_control.u_pool.egl_tile``, ``egl_base``
     - -128.0
     - 21
   * - register file -> ``u_egress.out_head``
     - -4.1
     - 2

::

    worst slack max -151.87
    tns max -26795.43
    worst slack min 12.25

The isolate flop sits in the power controller at the west end and drives all 2,152 clamps, so its buffer tree takes 1,060 ps
to reach partition 0's clamps. Each partition now has its own copy of the flop beside its clamps (one cycle later, with
``pm_off_ack`` one cycle later to match). The second group is one combinational cycle from a partition output through the
clamp, the egress round-robin grant and the pool's 64-entry select of tile and base. The egress grant is being registered
before the lookup. Placed utilization of the top is 59.7% (61,824 standard cells of 10,284 um2, macros and partitions
86,628 um2, over a core of 162,369 um2).

Not checked in these runs: the fast corner, the shift and off modes, hold after a clock tree, and routing.

Third run, at commit dee7207 (egress grant registered before the lookup, one copy of the isolate flop per partition in the
RTL), in the same separate build folder::

    worst slack max -225.23
    tns max -117149.52
    worst slack min 12.33

.. list-table::
   :header-rows: 1

   * - startpoint -> endpoint
     - worst slack (ps)
     - endpoints
   * - ``isolate_copy`` -> egress, pool lookup, BIST status and ``scan_out`` through the clamps
     - -225.2
     - 1,525
   * - ``u_bank<b>/line_valid`` -> ``u_control.u_pool.egl_tile``, ``egl_base``
     - none left
     - 0

.. image:: ../doc/images/kitimat_rse_placed.png
   :width: 400

The picture of run 3 shows the four partitions along the south edge and the register files along the north edge of the
strip. The strip's cells crowd its western and central parts, around the control plane, the address unit and the header
pins, with the crossbar band free below them.

The egress change removed the lookup path from the list. The isolate copies did not work: synthesis merged the four equal
registers into one (``isolate_copy[0]``), which the placer put beside the power controller at the west end, so one buffer tree
of 1.2 ns still reaches every partition's clamps. The copies must be kept apart through synthesis, or, since the clamp enable
changes only while picks and egress are stopped, the paths from it can take two cycles with an RTL assertion that states that
condition. Neither is done yet, so the top's placed slack misses the target of -62 ps by 163 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - violating endpoints
   * - 1, view with an unbuffered partition clock
     - -1,041.9
     - -535.9
     - not counted
   * - 2, view with a trial tree
     - -151.9
     - -26.8
     - 709
   * - 3, egress grant registered
     - -225.2
     - -117.1
     - 1,525
