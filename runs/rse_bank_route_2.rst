rse_bank routing 2
==================

Route 11 is the partition from synthesis to GDS with two changes against route 10, built by ``make bank-gds`` at 8
threads on a new machine with an empty build folder (floorplan and margins of 6ac0bae, ECO stage of cbe49b3). Its whole
sign-off run is the partition's first SIGNOFF PASS.

Changes
-------

Route 10 kept two M4 markers where each column's stacked macros met::

   fail rules/Metal_Spacing/M4: 2: inst:u_ram1.u_macro and u_ram0.read_data[0] at 16.708 84.312 um,
        inst:u_ram2.u_macro and u_ram3.read_data[0] at 93.668 84.312 um

The macros abutted, so the north macro's lowest pin (``rd_out[0]``, 0.048 um above its edge) stood 0.048 um from the
south macro's M4 obstruction, and the M4 spacing table asks 0.072 um beside wide metal. The north macros now stand 0.192 um
(four M4 tracks) above the south ones, at y = 84.48 um, and the floorplan check accepts that gap and no other.

Route 10 also left two pins over the slow-corner slew limit after extraction (0.342 and 0.330 ns against 0.32 ns). Repair
on routed estimates had held them under 0.288 ns (10% margin), and the detailed routes came out up to 19% slower, so the
margin is now 20% at both levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route 10
     - route 11
   * - global route
     - 0 overflow, 5 iterations
     - 0 overflow, 3 iterations (M2 / M3 / M4 / M5 at 35 / 49 / 30 / 26%)
   * - repair on routed estimates
     - not recorded
     - 30 buffers on 15 nets for slew, 388 hold buffers; WNS +40.2 ps, hold +8.0 ps
   * - markers after detailed iterations 0 to 5
     - 11,741 / 1,366 / 827 / 48 / 8 / 8, 2 left after 7
     - 12,014 / 1,427 / 916 / 30 / 5 / 0
   * - detailed routing time
     - about three hours
     - 58 minutes
   * - ECO stage on extracted parasitics
     - not in the flow
     - setup +60.1 ps, hold +4.1 ps, no slew or capacitance miss, so nothing repaired
   * - extracted timing (``6_final_timing.rpt``)
     - +100.2 / +2.65 ps
     - +60.15 / +4.13 ps, TNS 0

The ECO stage first ran with the level's 8 ps hold margin as its trigger. It placed 44 hold buffers, and its incremental
detailed routing stopped in the third iteration::

   [INFO DRT-0199]   Number of violations = 782.
   Viol/Layer          M1     M2     M3
   Metal Spacing      197    577      2
   [ERROR DRT-1231] Pin u_pipe.u_count.g_line\[214\].value\[5\]$_DFF_P_/D does not have access point

The stage now repairs only what would fail sign-off, and on DRT-1231 routes every signal net again on its guides. The 782
markers of that attempt were not explained before it was dropped, so an ECO that inserts cells on a routed partition is
still untried.

Sign-off
--------

``signoff run -j 8 signoff/rse_bank.toml --record`` (signoff 1.6d), 513 s. The first run failed only on the two pending rows
that no longer had anything to cover (``nothing fails under the pending row rse_bank:routing: remove the row``, and the same
for ``electrical:slew/*``). With both rows removed, the second run::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      6 of 6 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 13467 markers lie in 13 rules that stock blocks break too, and are not judged
   figures: synth_cells=29935 cell_area_um2=5204.5 wire_length_um=2.9389e+05 power_mw=40.711 period_ns=1.25
            setup_slack_ns=0.045881 hold_slack_ns=0.004131 timed_endpoints=26038 exceptions=4
   SIGNOFF PASS rse_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are the rows of ``runs/signoff.csv``. The drc check ran on a draw of 46 windows, so other windows are unchecked
until a run with another ``--seed``. Hold at sign-off is +4.1 ps, below the 8 ps that the flow keeps for flat timing, so the
flat timing of the finished top must show it. The picture below is the finished partition, with fill.

.. image:: ../doc/images/rse_bank_routed.png
   :width: 240
