# Kitimat-RSE

Kitimat-RSE is the tensor reduce-scatter engine of a training accelerator's L2 slice. It takes descriptors over APB,
sums the 512-bit flits that remote ranks send for each line of a tile (FP32, or BF16 in pairs, rounded to nearest even in
arrival order), and sends each finished line out on a 512-bit egress port, with a tile-done pulse when a tile is complete.
It is built in ASAP7 at 800 MHz as a top level `kitimat_rse` on the always-on rail VDD_AO that holds four hardened bank
partitions `rse_bank` on the switched rail VDD_SW. It has 28 SRAMs: four 256x128 line memories in each partition, and
eight 128x64 staging and four 64x64 descriptor register files in the top.

<img src="doc/images/rse_bank_routed.png" width="160" alt="rse_bank routed">

The bank partition routed and filled (110 x 189 um, route 11), with its line memories flush with the west and east edges
and its port band, holding the egress line buffer and its read logic, along the north edge.

**Both levels pass their sign-off runs on the present RTL.** The RTL changed at 8f7a39c (the core reset ports:
`in_ready` and `eg_valid` come from their flops alone, and a power-off request sampled as a restore ends keeps
`in_ready` low), and both levels were built again from an empty build folder
([kitimat_rse routing 10](runs/kitimat_rse_route_10.rst)). The partition, route 13, ends its whole sign-off run in
SIGNOFF PASS with 29 checks (+34.6 ps setup, +2.8 ps hold). The top, run 19, ends its whole sign-off run in SIGNOFF PASS
with 29 checks at 2b2afb0, and again at ea39a48 on the present testbench (setup +11.6 ps, hold +4.66 ps, port skew 56.1 ps at SS against 62.5 ps, worst slew
319.9 ps against 320 ps, IR drop up to 1.83%, 261.0 mW on the workload), and the project's own checks all pass on its
final data, flat timing across both levels in every mode included. The margins are thin (see Open items).
`make signoff` has not run whole from a clean checkout: the flows of both levels and the sign-off runs take longer than
one eight-hour session on this machine, so the build is carried from one session to the next by the stages' content
stamps.

Runs 12 and 14 of the top ended with 24,719 and 7,065 markers ([kitimat_rse routing 4](runs/kitimat_rse_route_4.rst));
run 16 found the cause in the gated trees of the staging slots and the descriptor pool
([kitimat_rse routing 5](runs/kitimat_rse_route_5.rst)), and runs 17 to 19 clone each clock gate beside its flops'
clusters and feed the partition pins by a trunk balanced at both corners
([kitimat_rse routing 6](runs/kitimat_rse_route_6.rst), [routing 7](runs/kitimat_rse_route_7.rst),
[routing 8](runs/kitimat_rse_route_8.rst)). Run 18, from the RTL before 8f7a39c, was the first top to pass its sign-off
run ([kitimat_rse routing 9](runs/kitimat_rse_route_9.rst)).

## RTL freeze

The RTL was frozen at 2248478, from which the partition's routes 11 and 12 and the top's runs 12 to 18 were
synthesized. One change has been made since, with its reason in its commit: `in_ready` and `eg_valid` are driven by their
flops alone instead of being gated by the raw `rst_n` pin, and the ingress port stays shut when a power-off request is
sampled as a restore ends. It touches only the top's ingress, egress, power controller and top module, so the partition's
netlist is unchanged and the top needs a new layout. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

## Targets and results

| target | goal | measured | run (commit) |
|---|---|---|---|
| sustained rate, FP32 workload | 1000 flits per 1,000 cycles | 1000 | bench `test=workload` ([function checks 1](runs/function_checks_1.rst)) |
| sustained rate, 64 ranks on one line | 1000 | 1000 | bench `test=same_line` |
| core clock, partition | 1.25 ns at SS, placed WNS no worse than -62 ps | WNS +165 ps, TNS 0, hold +9.6 ps (ideal clocks) | [rse_bank placement 1](runs/rse_bank_place_1.rst) (612de89) |
| core clock, top | as above | WNS +15.4 ps, TNS 0, hold +11.4 ps (ideal clocks) | [top placement 2](runs/kitimat_rse_place_2.rst), run 4 (8ebed51) |
| core clock, partition after the tree | 1.25 ns at SS and FF | route 13: WNS +48.8 ps, TNS 0, hold +2.8 ps extracted; sign-off slack passes (+34.6 / +2.8 ps); route 11: +60.2 / +4.1 ps | [kitimat_rse routing 10](runs/kitimat_rse_route_10.rst), route 13 (01bb2ea); [rse_bank routing 2](runs/rse_bank_route_2.rst), route 11 |
| partition routing | no overflow before detailed routing, no DRC markers | route 13: 0 markers after 7 detailed iterations, sign-off routing and drc pass; route 11: 0 overflow after 3 iterations at a 0.35 derating | [kitimat_rse routing 10](runs/kitimat_rse_route_10.rst), route 13; [rse_bank routing 2](runs/rse_bank_route_2.rst), route 11 (6ac0bae) |
| top routing | no overflow before detailed routing, no DRC markers | run 19: 0 overflow, 0 markers after detailed routing; the ECO's session left 230, and the marker repair in a new session 0; sign-off routing (0 opens, 0 shorts) and drc pass; run 18: 0 overflow, 0 markers after detailed routing; the third ECO's session left 251, and the marker repair in a new session 0; sign-off routing (0 opens, 0 shorts) and drc pass; run 14: 7,065 markers after the ECO; run 12: 24,719 | [kitimat_rse routing 10](runs/kitimat_rse_route_10.rst), run 19 (8f7a39c; flow 03701c0); [routing 8](runs/kitimat_rse_route_8.rst), run 18 (cfb25f3, ECO 67bb5af, repair 9bff474); [routing 4](runs/kitimat_rse_route_4.rst), run 14 (5b79a18) |
| top sign-off | SIGNOFF PASS | run 19 (the present RTL), whole runs at 2b2afb0 and ea39a48 (present testbench): SIGNOFF PASS, 29 checks (setup +11.6 ps, hold +4.66 ps, port skew 56.1 ps at SS against 62.5 ps, worst slew 319.9 ps against 320 ps, drc with no judged marker, ir 1.83%, 261.0 mW); run 18 (third ECO, marker repair, threshold-voltage swaps), whole run at 14eb774: SIGNOFF PASS, 29 checks (setup +0.62 ps, hold +3.6 ps, port skew 60.6 ps at SS against 62.5 ps, worst slew 319.9 ps against 320 ps, drc with no judged marker, ir 1.83%); at 9bff474 before the swaps: 25 checks, slack, clocks and electrical open; run 14: 22 checks | [kitimat_rse routing 10](runs/kitimat_rse_route_10.rst), run 19 (2b2afb0); [function checks 5](runs/function_checks_5.rst) (ea39a48); [routing 9](runs/kitimat_rse_route_9.rst), run 18 (14eb774); [routing 8](runs/kitimat_rse_route_8.rst), run 18 (9bff474); [routing 4](runs/kitimat_rse_route_4.rst), run 14 |
| hold after the tree, top | no misses | run 19: +3.95 ps after the tree's repair (2,048 hold buffers), +3.42 ps at global route with setup +20.32 ps; run 18: +6.83 ps with 4,954 hold cells in the database, setup +19.28 ps; run 17: -17.65 ps with 7,239; run 16: +7.31 ps with 6,098 (the repair's last-pass line had said 1,671, and the earlier runs' figures were taken from that line too) | [kitimat_rse routing 10](runs/kitimat_rse_route_10.rst), run 19; [routing 6](runs/kitimat_rse_route_6.rst), run 18 (cfb25f3) |
| partition clock insertion | 255 ps at SS (budget derived again in the specification; 200 ps planned) | route 13: 241.3 ps at SS, 161.7 ps at FF (mean at the flops, extracted); route 11: 239 and 160 ps | views of route 13 (`build/kitimat_rse/views/*.insertion`), [kitimat_rse routing 10](runs/kitimat_rse_route_10.rst) |
| partition pins ahead of the top's flops | by the partition's insertion, within 30 ps | routed run 19 (final data), `make clock-report`: -8.5 to -1.8 ps at SS, +15.7 to +23.8 ps at FF; routed run 18 (third ECO, marker repair), `make clock-report`: -23.9 to +0.1 ps at SS, +4.4 to +26.0 ps at FF; run 18's tree on placement estimates, nominal: +15.3 to +18.2 ps at SS, -13.8 to -10.6 ps at FF | [kitimat_rse routing 10](runs/kitimat_rse_route_10.rst), run 19; [routing 8](runs/kitimat_rse_route_8.rst); [routing 6](runs/kitimat_rse_route_6.rst) |
| partition utilization | 52% to 54% routed | 52.33% (route 12, sign-off) | [rse_bank routing 3](runs/rse_bank_route_3.rst) |
| die aspect | about 1.4:1 | 485 x 335 um, 1.45:1 | [top placement 1](runs/kitimat_rse_place_1.rst) |
| channels | at most 12 um | 8.7 um | [top placement 1](runs/kitimat_rse_place_1.rst) |
| SLVT share | at most 28% of cells | partition 11.5% placed | [rse_bank placement 1](runs/rse_bank_place_1.rst) |
| cells per partition | about 24,000 (estimate) | 29,939 at synthesis, LANES = 4 | [rse_bank sizing](runs/rse_bank_sizing.rst) |
| cells of the top's own | about 16,000 (estimate) | 50,841 at synthesis at dee7207 (46,891 without buffers and ties) | [top placement 1](runs/kitimat_rse_place_1.rst) |
| scan chains | at most 1,000 flops, within 10% | partition 8 x 728 or 729; top 13 x 958 or 959 on clk, 271 on pclk, 80 on tck; ordered clock group by clock group | route 8; top run 8 |
| gate simulation, partition netlists in the top's RTL | every bench test, random and all-ones initial values | 16 of 16 (8 tests, among them `jtag` with BIST, on the synthesized and the final route 11 netlists, seeds 1 to 3 and all ones) | [rse_bank routing 2](runs/rse_bank_route_2.rst), route 11 sign-off |
| mutants | 26 of 30 and 14 of 20 | top 29/30 and 18/20, partition 29/30 and 20/20 | CI from a fresh clone at e2635f3 with an empty HOME ([function checks 4](runs/function_checks_4.rst)) |
| bench, all runs | under 40 s of simulation together (sign-off's guidance; 15 s in the project's earlier budget) | about 25 s for the 12 runs | [function checks 4](runs/function_checks_4.rst) |
| coverage | 90% of lines and branches | top 96.35% and 95.12%, partition 98.41% and 98.41% | CI from a fresh clone at e2635f3 |

The partition's timing is taken with its clocks ideal. The top's timing uses the partition's view with a trial clock tree
(265 to 387 ps of insertion at SS) and the top's own clocks ideal. The SRAM views are typical-only, with a 10% derate, so
every figure that involves an SRAM path is an estimate.

## Running it

The test command is

    make ci

which runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
partition flow through global placement with its floorplan check (and the check's two bad inputs), the scan input check
on the placed partition (and its bad inputs), and `signoff run --early` on the placed partition and on the synthesized
top. `.ci/run` installs what it uses and calls it.

Each stage of the flow has a target, and a stage reruns when the content of its inputs changes:

| level | stages |
|---|---|
| partition | `bank-synth`, `bank-floorplan`, `bank-place`, `bank-timing`, `bank-cts`, `bank-grt`, `bank-route`, `bank-eco`, `bank-final`, `bank-gds`, `bank-check`, `bank-early` |
| top | `top-synth`, `top-views-early`, `top-floorplan`, `top-bumps`, `top-place`, `top-timing`, `top-cts`, `top-grt`, `top-route`, `top-views`, `top-eco`, `top-final`, `top-gds`, `top-early` |
| both | `signoff`, `handoff` |

The top is placed on early views of the partition, written from its clock-tree database, so its synthesis, floorplan and
placement need not wait for the partition's detailed routing; its tree and the stages after it read the routed
partition's views, to which the tree is balanced. The abstract is the same at every stage from the partition's power grid
on (M1 to M6 blocked over the outline, pins fixed by the floorplan), and `top-eco` checks that it matches the routed
partition's before it repairs the routed top on extracted parasitics and the routed partition's views. The `eco` stages
extract the routed database in a session of their own, repair slew, capacitance, setup and hold, and reroute only the
nets whose pins changed.

The project's own checks read the final databases and netlists by default. Each has a target that runs it on a bad input
and expects it to fail:

| target | checks |
|---|---|
| `clamp-check` | every partition output, `scan_out` included, reaches the top only through its clamp |
| `layout-check` | routed partition utilization within the specification's limits, channels, die aspect and SLVT share at both levels |
| `upf-check` | the UPF's domains, regions, supplies, states and isolation against the database |
| `flat-timing`, `clock-report` | timing across both levels in every mode and corner, and clock insertion and skew across them |
| `sim-scan`, `sim-power-off`, `sim-reset` | scan flush of all 47 chains, the four-state power-off run and the four-state reset run |
| `scan-input-check` | every partition scan input reaches only SI pins of scan flops whose SE comes from `scan_en`, the reason for the top's functional-mode exception on them |

`make signoff` rebuilds both levels to GDS (two jobs, one a level) and holds the committed bump sites to the
floorplan (`top-bumps`). It then runs the project's own checks above on the final data, and `signoff run` whole on the
partition and then on the top, each into its own folder under `build/signoff_whole`. Every step runs, and the target
fails when any step fails or a sign-off run ends in anything but SIGNOFF PASS. The table of steps, with each step's
verdict and time, is written to `build/signoff_summary.txt`, and each step's log to `build/signoff_whole/logs`. It
takes hours, so it is not part of `make ci`.

`make handoff` collects both levels under `build/handoff`, one folder a level:

| files | contents |
|---|---|
| `NAME.gds`, `NAME.lef` | layout and abstract |
| `NAME.v`, `NAME_physical.v` | netlist without and with the taps, fillers and decaps |
| `NAME_slow.lib`, `NAME_typical.lib`, `NAME_fast.lib` | timing views at SS, TT and FF |
| `NAME_slow.spef`, `NAME_fast.spef` | extracted parasitics |
| `func.sdc`, `shift.sdc`, `off.sdc` | constraints of every mode (the partition has no `off` mode) |
| `NAME.upf` | power intent |
| `clamp_check.log`, `power_off_sim.log` | the top's power-off results, from the last `clamp-check` and `sim-power-off` |

Before it writes `build/handoff/MANIFEST.csv`, it checks that the partition's LEF and Liberty views equal by hash those
that the top's floorplan, ECO and finishing stages read and those that the top's sign-off run read (by default the one
of `make signoff`, or name its `report.json` with `HANDOFF_SIGNOFF_REPORT`). The manifest gives each file's level, size,
hash, source, the stage that made it and the commit and state of the working tree at that time, which every stage
that makes a handed-off file notes in `build/made.txt`. `make handoff-views-bad` shows the view check failing on a
changed copy.

The project needs these tools on the path: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenSTA (`sta`),
Icarus Verilog, Verilator 5, KLayout with its Python module (`$PYTHON_EXE`) and Python 3 with pytest and NumPy.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | top-level self-checking testbench; `tb/gate/` the gate-level benches |
| `model/`, `tests/` | Python reference model and its tests; `tests/cases/` test inputs written for the project |
| `constraints/` | SDC by level and mode (`func`, `shift`, `off`) |
| `flow/` | synthesis settings and the project's own stages from floorplan to GDS, with make fragments for the checks |
| `scripts/` | floorplan, clamp, layout and UPF checks, flat timing, gate-level simulation support, bump sites, pictures |
| `upf/` | power intent of the top and its partitions |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table and run records |

## Open items

- `make signoff` has not run whole from a clean checkout. Both levels' flows and sign-off runs together need more than
  one eight-hour session (route 13 and run 19 to global route took 5 hours with the partition's detailed routing on
  14 threads), so the build is carried over between sessions by the content stamps. A clone at another path does not
  reuse a build folder, because the synthesis stamps and netlists name the RTL by absolute path.
- The top's SIGNOFF PASS (run 19 at 2b2afb0) holds with thin margins: setup +11.6 ps at SS (the core reset's flop to
  an egress clock gate's enable), hold +4.66 ps at FF (into a register file's write data, whose view is typical only,
  so an estimate), port skew 56.1 ps at SS against 62.5 ps and a worst slew of 319.9 ps against 320 ps; the project's
  flat timing reads +0.3 ps of hold at the fast corner across the partition boundary. The port skew rests on
  threshold-voltage swaps of the egress clock gates and their clones (14 on run 19); a next tree should clock those
  clones earlier by their own delay (design review S10).
- Stage times on 14 threads, run 18: detailed routing 4,427 s to its checkpoint and 3,827 s after it (50 minutes of it
  in the router's first three passes on the checkpoint, which on a routed database route only nets without wires);
  the third ECO 6,720 s (the router's first passes over every region ran twice, since DRT-1231 restarted its routing); the
  marker repair 1,595 s (one incremental pass of 22 minutes to read the markers); the top's whole sign-off 3,915 s
  on 12 jobs and the partition's 1,265 s on 6; at 7175ae1 the threshold-voltage stage 267 s, the finishing stage 362 s,
  and `make signoff` on the built data 8,515 s (flat timing 857 s, the partition's run 920 s, the top's 5,312 s).
  Route 13 and run 19 (this machine, no earlier build): the partition's detailed routing 5,644 s on 14 threads and its
  sign-off 1,298 s on 6 jobs; the top's tree 831 s and global route 2,786 s on 8 threads, its detailed routing 8,417 s,
  ECO 7,521 s and marker repair 1,559 s on 14 threads, threshold-voltage stage 173 s, finishing 247 s, its own checks
  2,487 s and its whole sign-off run 3,881 s on 13 jobs.
- The ECO's routing on a routed database: the third ECO (449 cells added, 908 nets touched) stopped once on DRT-1231
  and started again, and its session ended with 251 markers unchanged from iteration 5 to 16; a new router session
  read 10 markers on the same database and cleared them in one step. The markers that one session reports are not
  those that another reads, so the repair stage runs after every ECO that leaves markers.
  Run 19's ECO (209 hold buffers and 87 slew repeaters, 1,216 nets touched) also stopped once on DRT-1231 and left 230
  markers; the repair's session read 14 and cleared them in one step.
- The partition's clock insertion is 241.3 ps at SS (route 13) against the target of 200 ps, because its 277 clock gates add a level
  that the ungated flops are balanced to. The top makes up for it by delaying its own tree to about 690 ps. Flat timing
  showed the partitions' flops 64 to 101 ps ahead of the top's mean at SS on run 12
  ([own checks on final data 1](runs/own_checks_final_1.rst)) and -51.0 to +6.8 ps from it on run 14.
- The project's own checks on run 19's final data at 03701c0 all pass: flat timing in every mode and corner (the off
  mode included; top +11.6 ps setup at SS, +4.7 ps hold at FF; boundary +0.3 ps hold at FF; partition copies 0.2 to
  0.6 ps worse in hold at FF than the partition alone), the clock report, the clamp, layout, UPF and scan-input checks
  and the scan, power-off and reset simulations ([kitimat_rse routing 10](runs/kitimat_rse_route_10.rst)). The
  finishing stage's netlist keeps tap, filler and decap cells, so the cross-level checks read netlists written without
  them.
- During a core reset the APB side's capture registers in the core take pclk data every cycle, which can go metastable
  while APB writes. Everything that reads them is held by the core reset, and they are loaded again at the next request,
  so no wrong value leaves them. The bench case `test=reset_apb` writes the holding registers and pushes during a core
  reset in mid-traffic and checks the interface's outcome (the push rejected with code 8, core registers reading 0 with
  `apb_slverr`, the held descriptor pushed after the reset and a reduction finished bit-exact); it passes, but RTL
  simulation cannot show metastability, so the weakness stays listed.
- The top's own logic is three times its estimate: 50,765 cells at synthesis against 16,000. The sign-off size check passes
  with 46,800 cells without buffers and ties against its ceiling of 48,000 (1.5 times the `cells` setting), and the
  partition's with 27,875 against 72,000 (`signoff run --only size` at 9a69459).
- In the off mode the clamped `hold` keeps the schedulers' issue clock gates closed, so 116 registers get no clock.
  Flat timing now proves each of them to sit behind a gate whose enable and test enable the mode holds at 0, and counts
  them and the 204 endpoints that only they launch to as stopped (275a1ae). On run 19's final data the off mode has no
  other unclocked register and no unconstrained endpoint, and the check passes.
- The partition is 25% above its estimate with LANES = 4. LANES = 2 would come nearer but halves the rate.
- Four mutants survive at 47760fc, and the same four at 24d5184 and d89587a (one in the partition, three in the top). Two
  are equivalent to the design and two act only on inputs that the interface forbids, so no test within the interface
  can catch them ([function checks 3](runs/function_checks_3.rst)). Run 12's sign-off run names the same three in the top.
- The bench's twelve runs take about 25 s of simulation together (`signoff run --only bench` on the repaired RTL,
  [function checks 4](runs/function_checks_4.rst)), over the project's earlier budget of 15 s and under sign-off's
  guidance of 40 s.
- Design review S9 is open and S7 and S10 closed: on the routed run 19 the project's clock report puts the partitions'
  flops -8.5 to -1.8 ps from the top's at SS and +15.7 to +23.8 ps at FF. On run 18's tree the partition pins lead by
  their insertion with +15 to +18 ps of error at SS and -11 to -14 ps at FF (nominal, placement estimates). Sign-off's
  `clocks` on the routed run 18 found the port registers up to 84.4 ps from their mean at SS before the
  threshold-voltage swaps of the egress gate clones, and 60.6 ps after them
  ([kitimat_rse routing 9](runs/kitimat_rse_route_9.rst)); on run 19, 56.1 ps after its swaps.
- The top's hold cells: run 18's tree holds 4,954, nearly all `HB4xp67` (run 17: 7,239, where the densest 20 um bin, at
  the north edge, held 128 of them on the input ports' paths). The input ports (minimum delay 0 from the
  flops' mean arrival, against 5% derates over about 650 ps of insertion), the register files' write data and the scan
  hops between clone groups set them.
- The detailed router does not repeat its result marker for marker at a fixed thread count: route 12 of the partition
  left 11,522 markers after its first iteration against route 11's 12,014.
- The APB capture registers' sampling during a core reset (above) is the one RTL change that a later report or test may
  still call for under the freeze.
