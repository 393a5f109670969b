rse_bank sign-off 1
===================

The first whole sign-off run of the partition: ``signoff run -j 6 signoff/rse_bank.toml`` (sign-off 1.6d) on route 9's
final database and GDS (``build/rse_bank/6_final.odb``, ``6_final.gds``; flow at 86fb1e7). It took 1,388 s.

::

   PASS  lock, placement, grid, size, structure, design, equiv, crossings, macros, parasitics, slack, corners,
         power, exceptions, bench, constrained, clocks, sdc, coverage, rtl, gatesim (16 of 16), mutants
   FAIL  lvs          5 of 7 items passed
           fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
           fail shorts: 1 shorts: VSS to line_data[61]
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_pipe.stage2_data[74]$_DFF_P_/D 0.3582 ns (at most 0.32),
                _39103_/Y 0.3476 ns (at most 0.32)
           fail slew/shift/SS: the same two pins
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.0065 % (at most 0.4), 12.6 mV at hold3341 (55.647, 188.73)
   FAIL  routing      4 of 19 items passed
           Min_Area/M2 14,308, Corner_Spacing/M3 2,093, Min_Area/M3 907, Corner_Spacing/M4 534,
           Corner_Spacing/M2 299 and the 13 markers that detailed routing left
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  drc          2 of 7 items passed
           V1.M2.EN.2 10,854, M3.S.6 767, M2.S.6 121, V1.S.3 7, gds/wires 3
   ERROR record       runs/signoff.csv has no row for rse_bank
   figures: synth_cells=29935 die_area_um2=20861 cell_area_um2=5198.3 wire_length_um=2.9216e+05 power_mw=40.718
            setup_slack_ns=0.053001 hold_slack_ns=0.004451 timed_endpoints=26038
   SIGNOFF FAIL rse_bank (not signed off)

The finishing stage wrote the database and DEF after ``extract_parasitics``, which drops the router's patches. With the
stage writing them before extraction (24d5184), the same route 9 database was finished again into a scratch folder and
checked with ``--only routing,drc,lvs,ir,electrical`` (a scratch copy of the configuration naming that folder's files; so
no sign-off)::

   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VSS to line_data[210] to line_data[436] to line_data[61]
   FAIL  electrical   11 of 13 items passed   (the same two pins)
   FAIL  ir           1 of 2 items passed     (drop/VSS 2.0065 %)
   FAIL  routing      4 of 9 items passed
           Lef58EolKeepOut/M5 2, Metal_Spacing/M4 2, Metal_Spacing/M5 6, Short/M5 3, shorts 3
   PASS  drc          3 of 3 items passed
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
           note: 13489 markers lie in 14 rules that stock blocks break too, and are not judged

What is left is the 13 markers of detailed routing (11 at the north pins, 2 at the macros' corners), the ground drop in
the north row, and two slew misses. The first two need the new floorplan of 24d5184 (see `rse_bank routing 1, route 9
<rse_bank_route_1.rst>`_); its route 10 had not finished when this record was written. The slew misses have no fix yet.
The record row was not written, since the run signed nothing off. Each miss stands in ``signoff/pending``.

Route 10 (24d5184)
------------------

Route 10 is the partition from synthesis to GDS on 24d5184's floorplan (pins 0.084 um from the M5 straps, straps to the die
edges), built by ``make bank-gds`` in a second checkout at 8 threads. Detailed routing left 11,741 / 1,366 / 827 / 48 / 8 /
8 / 2 / 2 markers after iterations 0 to 7; extracted timing setup +100.2 ps, hold +2.65 ps. Whole sign-off,
``signoff run -j 8 --record`` (1,161 s; the checkout had no locked limits beside it, so lock was not compared)::

   PASS  24 checks, among them lvs 7 of 7, ir 2 of 2, drc 3 of 3, slack, gatesim 16 of 16, mutants
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_pipe.stage2_data[74]$_DFF_P_/D 0.3424 ns (at most 0.32),
                _39103_/Y 0.3299 ns (at most 0.32)
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 2: inst:u_ram1.u_macro and u_ram0.read_data[0] at 16.708 84.312 um,
                inst:u_ram2.u_macro and u_ram3.read_data[0] at 93.668 84.312 um
   figures: setup_slack_ns=0.10685 hold_slack_ns=0.002649 cell_area_um2=5194 wire_length_um=2.8983e+05 power_mw=40.74
   SIGNOFF FAIL rse_bank (not signed off): 24 passed; failed: routing, electrical

Its figures are the row in ``runs/signoff.csv``. The north-pin markers, the shorts and the ground drop are gone; the two
M4 markers at the macros' corners and the two slew misses remain, each in ``signoff/pending``.
