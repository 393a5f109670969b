rse_bank sign-off preview 1
===========================

Sign-off checks that read the netlist rather than the layout, run on the partition before its routed database existed.
The runs used a scratch copy of ``signoff/rse_bank.toml`` in the build folder whose ``files.odb`` named the global-route
database of route 8 (``build/rse_bank/5_1_grt.odb``, 43f8564 and 0a297af) instead of ``6_final.odb``; detailed routing,
fill and extraction do not change the netlist. Sign-off 1.6d, ``-j 4``. None of this is a whole sign-off run.

First run (0a297af)::

   FAIL  structure    5 of 6 items passed, 37 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  crossings    2 of 2 items passed, 71 s
   PASS  rtl          6 of 6 items passed, 90 s
   FAIL  gatesim      0 of 16 items passed, 222 s
           fail synth/test=workload: fails from seed1, seed2, ones: %Error: rse_egress.sv:297: Assertion failed in
           kitimat_rse_tb.dut.u_egress: 'assert' failed.
   PASS  size         2 of 2 items passed (synth_cells 29,935)

``test_mode`` is a pin of the partition's interface that nothing inside reads, because the partition's clock gates take
``scan_en`` as their test enable. It is now listed under ``[[allow]]`` in ``signoff/rse_bank.toml`` with that reason.

The gate simulation runs the partition's netlists inside the top's RTL with random and all-ones initial values, which the
RTL bench had never used. Every run stopped at 1 ns, before the reset synchronizers had flushed, on assertions that were
armed as soon as their module's synchronized reset read high. The same bench built from the RTL alone with random initial
values (Verilator ``--x-initial unique``, ``+verilator+rand+reset+1`` and ``+2``) stopped the same way, in the partition's
FIFO, so the cause was the checks and not the netlist. Each module's checks now wait until its reset has been seen low
once (2248478, simulation only). The RTL bench then passed from seeds 1 and 2: workload, power, resets and jtag with all-ones
initial values (``+verilator+rand+reset+1``), and workload, same_line and power with random ones (``+2``), and the partition's synthesized netlist came out the same apart from file paths.

Second run (gate simulation only, after 2248478)::

   PASS  gatesim      16 of 16 items passed, 222 s

Each of the eight bench tests (workload, bf16, same_line, backpressure, skew, resets, power, jtag) passed from seeds 1, 2
and 3 and from all-ones initial values, on the synthesized netlist and on the global-route database's netlist. The jtag
test runs the memory BIST over all 28 macros through the TAP and checks that it passes on the top and on every partition;
here the four partitions were netlists and the top was RTL, so BIST and JTAG on the top's netlist are still to be shown.
