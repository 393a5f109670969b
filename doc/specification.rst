Kitimat-RSE specification
=========================

Kitimat-RSE is the tensor reduce-scatter engine of an L2 slice. One engine sits beside each of the 64 slice routers. It
sums the contributions of remote ranks to a tile, line by line, in the order in which they arrive, and sends each line to
its destination once every rank has contributed. The engine is built in ASAP7 at 800 MHz as two levels: the top
``kitimat_rse`` on the always-on rail VDD_AO, and four copies of the hardened bank partition ``rse_bank`` (instances
``u_bank0`` to ``u_bank3``) on the switched rail VDD_SW. What is seen at the ports and registers is specified in the
interface specification (Kitimat-RSE interface). This document gives the structure behind it, with its floorplan, clocking
and the sizes and margins that follow from them.

Data flow
---------

A flit carries one 64-byte line of one rank's contribution. It passes through these units.

.. list-table::
   :header-rows: 1
   :widths: 5 20 10 65

   * - step
     - unit
     - level
     - function
   * - 1
     - ingress (``u_ingress``)
     - top
     - captures the flit at the north pins, allocates one of 128 staging slots and writes the whole flit into it
   * - 2
     - address unit (``u_control/u_address``)
     - top
     - looks the tile up among all queued descriptors, checks the coordinates against the counts and computes the
       buffer line, its bank (line[1:0]) and bank line (line[9:2])
   * - 3
     - staging (``u_staging``)
     - top
     - appends the slot to its bank's arrival list, or frees it when the flit is dropped
   * - 4
     - scheduler (``u_sched0`` to ``u_sched3``)
     - top
     - each bank picks one flit from an 8-entry window in one cycle and issues its four 16-byte beats on four
       consecutive cycles
   * - 5
     - crossbar (``u_crossbar``)
     - top
     - staging pair k feeds bank (k - t) mod 4 in cycle t
   * - 6
     - bank pipeline
     - partition
     - looks up the line's contribution count, reads beat k from macro k or takes a forwarded sum, adds in LANES lanes
       and writes the sum back
   * - 7
     - egress
     - partition, top
     - the last contribution's sums enter a 4-line FIFO, and the top picks one bank per cycle and drives ``eg_*``
   * - 8
     - tile counters (``u_control/u_tile_counters``)
     - top
     - count delivered lines per tile and pulse ``tile_done`` when a tile is complete

Descriptor pool
~~~~~~~~~~~~~~~

Descriptors are written over APB into holding registers in the ``pclk`` domain. A write to PUSH raises a request that
crosses into the core domain while the 256-bit word is held, and the core answers with the result code through an
acknowledge that crosses back. The pool has 64 entries. Each descriptor word is stored in its own ``fakeregfile_64x64`` at
the entry's address (control, destination, count and stride), so each read port has one user: the address unit reads the
control, count and stride words, and egress reads the destination word. Beside the register files each entry keeps in flops
its tile ID (the CAM), buffer base, span, remaining lines, format, rank count and a valid bit.

Every queued descriptor accepts flits as soon as its push has completed, because ranks may run ahead of each other by many
tiles, and a port that waited for one tile would block the flits that finish older ones. Entries are allocated from a free
mask at push and freed when the tile completes or is aborted.

The push checks are those of the interface specification. The overlap check compares the new tile's circular interval of
buffer lines with that of each queued entry, one entry per cycle, which the slow push path allows.

Staging
~~~~~~~

Staging holds 128 flits in eight ``fakeregfile_128x64``. Staging pair k (macros 2k and 2k+1) holds beat k, bytes 16k to
16k+15, of every slot. A flit is written whole into one slot in the cycle after capture, before its bank is known, so the
address unit carries only the slot number and the flit's coordinates. Slots come from one free list shared by the four
banks, and each bank keeps its flits in arrival order as a linked list of slot numbers. A slot returns to the free list when
its last beat has been read, or when the address unit drops its flit. Each macro takes one write (the ingress flit) and one
read (one beat) per cycle.

A shared free list is needed because a fair router that interleaves 64 ranks flit by flit sends 64 consecutive flits to one
bank. That bank issues one flit per 4 cycles, so its list grows by three flits in every four cycles. Over the 256 cycles in
which bank 0 drains its run, banks 1 to 3 receive theirs, and peak occupancy is 48 + 32 + 16 = 96 slots. Fixed 32-slot
queues would fill after about 43 cycles and halve the rate.

Beat rotation
~~~~~~~~~~~~~

A 2-bit phase t counts every core cycle from reset. In cycle t bank b reads staging pair (t + b) mod 4 and, L cycles later,
bank macro (t + b) mod 4, so the four banks never want the same staging pair. A bank writes a sum back D cycles after reading
its macro, and D is not a multiple of 4, so the macro written in a cycle is never the macro read in that cycle. This holds
through bubbles because the rotation never pauses, and every single-port bank macro sees at most one access per cycle.

Scheduler
~~~~~~~~~

Each bank's window holds the 8 oldest unissued flits of its list, each with its slot number. In one cycle the scheduler
picks the oldest entry that has no older window entry naming the same line, while the partition's ``hold`` and the power
controller's stop are low. The chosen flit's beats go out on the next four cycles, beginning with whatever beat the rotation
gives, and its slot returns to the free list once the last beat has been read.

Because the bank's forwarding covers every spacing of same-line flits (see Bank pipeline), the oldest entry is always
eligible, so each bank issues its flits in arrival order. The window then serves as a prefetch buffer. The four lists share
one 128-way head select, which serves one bank per cycle in turn, and the window hides that latency. Slots are still freed
one by one, because the four banks drain at different rates.

Bank pipeline
~~~~~~~~~~~~~

Each bank line lives as four 128-bit beats, beat k in bank macro k (``fakeram_256x128``). The partition keeps in flops a
6-bit count of the contributions already summed for each of its 256 lines. A contribution that finds count 0 is added to
negative zero, which is the exact identity under round to nearest even. A contribution that finds the rank count minus 1 is
the last one. Its sums are collected into a line for the egress FIFO, the count returns to 0, and the line is free for the
next tile, so a 64-rank tile never needs a count of 64.

Contributions to one line are added in ingress acceptance order, so the result is bit-exact against a model that sums in
arrival order. A new sum is forwarded to the next beat of the same line and the count alike, so a flit for that line can issue
in the very next flit slot. Beat k of the following flit arrives exactly 4 cycles after beat k of this one, or 8 or more
cycles after it when the scheduler leaves a gap. The forwarding path covers the 4-cycle case, and the macro holds the written
sum by the 8-cycle case, so no window of cycles needs a hold beyond the same-line order in the scheduler.

FP32 additions follow IEEE 754 binary32 with round to nearest even, subnormals kept. BF16 additions take two bfloat16 values
per 32-bit lane, each rounded to nearest even from the exact sum. NaN results are the canonical quiet NaN. LANES sets the
adders per bank and is 4, so one 128-bit beat is summed per cycle.

Egress
~~~~~~

The egress FIFO of a partition holds 4 lines, and the registered ``line_*`` port holds a fifth. A line is reserved when its
last contribution is decided (cycle 1 of the bank pipeline) and released when the top takes it. The partition raises
``hold`` when 4 of the 5 places are reserved, so every flit that the scheduler picked before it saw ``hold`` still finds
room, because the rotation never pauses for a beat in flight. From a pick to the partition input register is 3 cycles, and
``hold`` reaches the pick through the clamp without a register, so at most one flit is past the pick point when ``hold``
rises. The partition's overflow assertion allows two.

The top's egress grants one bank per cycle in round-robin order among the banks that offer a line, and registers the grant.
In the next cycle it reads the tile's destination word and its base and tile ID by the registered tag, and in the cycle after
that it pulses ``line_ready`` and loads the line into the output register or a two-entry skid behind it. A bank is masked
for the three cycles after its grant, because it shows its next line only in the second cycle after ``line_ready``. That
still lets each bank hand over one line every 4 cycles, which is the most it can finish. A credit count keeps the lines in
flight and held at three at most, so a low ``eg_ready`` never loses a line. ``eg_ready`` feeds only the load enables and the
last gate of the grant. From the pins to the earliest delivery of a one-rank line is 23 cycles. ``eg_addr`` is the
destination plus ((line - base) mod 1024), which is the flit's offset within the tile.

Tile counters
~~~~~~~~~~~~~

Each entry counts its remaining lines from the product of the counts. A line counts in the cycle in which it is delivered at
``eg_*``. When the last line of a tile is delivered, ``tile_done`` pulses in the second cycle after, and the entry is freed
at the same edge.

Latency
-------

The router's credit depth allows a flit 22 cycles from the pins to the last bank write without contention, so a far
partition cannot take extra stages, and all four partitions sit against the strip that holds staging.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - ingress register
     - 1
   * - address unit (CAM, descriptor read, arithmetic)
     - 4
   * - append to the bank list and window
     - 1
   * - pick
     - 1
   * - staging read
     - 1
   * - crossbar register
     - 1
   * - partition input register
     - 1
   * - count lookup and macro read
     - 2
   * - add
     - 3
   * - write back
     - 1
   * - beats 2 to 4
     - 3
   * - total
     - 19, leaving 3

Pipeline
~~~~~~~~

The top's pipeline is counted in rising edges of ``clk``, edge 0 being the one that captures a flit at the pins.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - edge
     - unit
     - step
   * - 0
     - ingress
     - ``in_*`` captured, pin straight to flop
   * - 1
     - ingress, staging
     - the flit is written whole into the spare slot of all eight staging macros, the lookup goes to the address unit, and
       a new spare slot is taken from the free list
   * - 2 to 4
     - address unit
     - CAM match, register-file reads of the control, count and stride words, range check, offset, line and bank
   * - 5
     - staging
     - the slot joins its bank's window directly when the list is empty, or the tail of the list; a dropped flit frees it
   * - 6
     - scheduler
     - pick, issue register loaded
   * - 7
     - crossbar
     - first beat read from staging
   * - 8
     - crossbar
     - 4:1 select and output register
   * - 9
     - partition
     - partition input register
   * - 10 to 18
     - partition
     - count lookup and macro read 2, add 3, write back 1, and beats 2 to 4

Inside the partition, cycle 0 is the cycle in which a beat sits in the partition input register.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - cycle
     - register
     - work
   * - 0
     - input register
     - on the first beat of a flit, count lookup and the identity or last-contribution decision; read request to macro k
   * - 1
     - stage 1
     - macro k data; the operand is negative zero (count 0), the forwarded sum, or the macro data; count written; an egress
       place reserved for a last contribution
   * - 2
     - operands
     - adder stage 1: unpack, order by exponent, align, sticky bit
   * - 3
     - adder stage 1
     - add or subtract, leading-zero count
   * - 4
     - adder stage 2
     - normalize, round to nearest even, pack
   * - 5
     - write-back
     - write macro k, or write the beat into the egress FIFO for a last contribution; source of the forwarded sum

The write-back to macro k happens 5 cycles after its read (D = 5), so the macro written in a cycle is one ahead of the macro
read in that cycle. The count is written one cycle after its lookup, three cycles before the next flit's lookup can come, so
it needs no forwarding. The partition has no flit-start input, so it counts valid beats modulo 4. The top never issues part
of a flit, and an assertion checks that the header stays constant within a flit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk``
     - 1.25 ns
     - everything but the two below
   * - APB
     - ``pclk``
     - 10 ns, asynchronous
     - APB slave and descriptor holding registers
   * - JTAG
     - ``tck``
     - 40 ns, asynchronous
     - TAP and its data registers
   * - scan shift
     - all three ports
     - 10 ns
     - shift mode only

The resets are ``rst_n`` (core), ``preset_n`` (APB) and ``trst_n`` (JTAG). Every flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous one. Each reset passes through a reset synchronizer in its own domain and must
be held for at least 16 cycles with the clock running. The interface specification states what each reset alone does.

Signals cross between domains only through two-stage synchronizers. A push or a core-register read raises a request level
in the ``pclk`` domain while its address and data are held, and the core returns an acknowledge level while its answer is
held. The TAP's BIST start crosses into the core domain as a level, and the BIST status crosses back as static levels. The
raw ``trst_n`` is ANDed into the BIST request before it leaves the ``tck`` domain, so BIST cannot start while ``trst_n`` is
low, even without ``tck`` edges.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``scan_en`` 0, ``test_mode`` 0
     - 1.25, 10 and 40 ns
   * - ``shift``
     - ``scan_en`` 1, ``test_mode`` 1
     - 10 ns on every clock
   * - ``off``
     - as ``func``, clamp enable 1
     - as ``func``, with the top alone timed against partition outputs held by clamps

In the ``func`` and ``off`` modes the top leaves the setup of the paths into the partitions' ``scan_in`` pins to the
``shift`` mode. Each of those pins reaches only SI pins of scan flops whose SE is the partition's ``scan_en``, which is 0
in those modes, but the partition's timing view cannot carry that case analysis. Their hold is timed in every mode, and
``make scan-input-check`` shows the structure on the partition's database.

Power domains and clamps
------------------------

Each partition is its own power domain and region with its own grid, all four on VDD_SW. The UPF states the domains, the
supplies VDD_AO, VDD_SW and VSS, the power states and the isolation strategy, and names the clamp instances that exist in
the netlist. No isolation cell is inserted by a tool, because the library has none.

Every partition output, ``scan_out`` included, drives exactly one clamp and nothing else. A clamp is one kit AND2 (idle 0)
or OR2 (idle 1, used for ``hold`` so that an off bank receives nothing) instantiated in a wrapper in the top and kept
through synthesis. The clamp enable is the power controller's isolate flop ANDed with NOT ``test_mode``, so that the isolate
flop toggling in a scan chain never cuts a partition chain during shift.

The power controller runs the sequence of the interface specification in the states ON, DRAIN, ABORT, OFF and RESTORE. DRAIN
lasts 32 cycles, which is longer than the pick-to-FIFO latency of the bank pipeline, so every issued beat has been summed
before staging is cleared. A core reset puts the controller into OFF, whatever the rail is doing. When the reset ends, the
controller restores if ``pm_off_req`` is low and acknowledges otherwise, so a core reset while the rail is off never releases
a clamp onto an unpowered output.

Test
----

Every flop is scanned. Each partition has 8 chains inside it, and the top has 13 chains on ``clk``, one on ``pclk`` and
one on ``tck``. The top's 12,455 flops on ``clk`` give chains of 958 or 959 flops (top clock tree 1, run 8). The project's own odb script swaps each plain flop for a scan flop after the floorplan and stitches the
chains by location after global placement and after the clock gates are cloned (see Clock trees). Along each run of a
chain the flops are taken clock group by clock group (a group is the flops behind one clock gate or clone, or the ungated
flops) in windows of 20 um, so that a chain changes group as seldom as the windows allow. With clusters of about four
flops a clone, more than half of the hops still change clock net (5,920 of 10,488 on run 17's placement), and their hold
misses are left to repair (940 before repair on run 17's tree, none after). Chains hold at most 1,000 flops, are balanced within 10% inside each clock, never
mix clocks and never end on a synchronizer's first stage. ASAP7's scan flop has only an inverted output, so the chains
invert.

Clock gates are ICG cells behind a wrapper, with their test enable driven by ``scan_en``. The top gates each partition's
clock for the power sequence and for its own wide registers, and each partition gates its own wide registers.

The JTAG TAP (IEEE 1149.1 with IDCODE, BYPASS and MBIST control and status) starts March C- on all 28 macros at the core
clock and reads pass or fail. The top's controller tests its twelve register files, and each partition has its own
controller for its four macros. Every macro wrapper has a BIST collar that selects the test port and compares read data
against the expected background with a sticky fail flag.

Floorplan
---------

The die is 485 x 335 um (1.45:1). The four partitions stand in one row along the south edge, partition b under quarter b of
the strip, with 8.7 um channels between them and along the edges. The strip fills the full width above them, 142 um tall.
All four partitions sit against the strip, because a far partition cannot take extra pipeline stages.

.. list-table::
   :header-rows: 1

   * - object
     - size
     - place
   * - die
     - 485 x 335 um
     -
   * - partitions
     - 4 of 110.4 x 189 um
     - one row along the south edge, 4 um above it
   * - channels
     - 8.7 um
     - between partitions and along the west and east edges
   * - strip
     - 485 x 142 um
     - north, above the partitions
   * - register files
     - 12 macros of 8.36 um width
     - one row along the north edge of the strip, staging pair k above quarter k, descriptors at the west end

The die width is the partitions and five channels rounded up to the bump pitch, and the height follows from the aspect
ratio, so the strip takes the height that the top's logic needs. The first cut of 355 x 253 um assumed 16,000 cells of the
top's own. Synthesis of the frozen RTL gives 50,811, so the strip grew from 58 to 142 um.

The north edge carries ``in_*`` and ``eg_*`` in the router's byte-lane order, west to east lane 0 to 63, each lane's ingress
byte next to its egress byte. The header and handshake pins sit in a 30 um window at the centre of the north edge, above the
address unit and schedulers. The narrow pins are on the west edge beside the strip. The strip's southern 30 um band has no
rows and no M6 straps, so M2, M4 and M6 are free there for the beat crossbar and the egress lines.

In a partition the four line memories stand in two columns flush with the west and east edges, the west column mirrored,
so their pins face a central logic column. A 20 um band along the north edge, reaching 10 um further down over the logic column,
holds the port registers and the egress line buffer with its read multiplexers, so that only the buffer's write data
crosses the band's edge. Filled to the placement density within 20 um, the band rose to 85 to 100% once the tree and
its hold buffers were in, and detailed routing could not clear it (runs/rse_bank_route_1.rst). Every partition pin
is on the north edge (M5), over the logic column, or on M4 within the northern 20 um of the east and west edges. The four
memories share one write bus, and each memory input has a buffer of its own at the pin, so that the bus fans out across the
logic column instead of running up the memories' pin edges. The corners where the band meets the macro columns are held at a
quarter of full density during global placement.

The routed partition must stay between 52% and 54% utilization, counting cells, taps and memories over the core and leaving
fill out. The upper limit leaves the band room to route, and the lower one keeps the outline no larger than its cells need.
The partition was first cut at 83 um wide. Synthesis gives 29,939 cells, so it is 110.4 um wide to reach the upper limit
after routing: 4,537 um2 of cells and taps grown by 16% for scan, tree and repair buffers, 318 um2 of hold buffers on the
memory inputs, and 5,618 um2 of memories.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1, M2
     - cell rails
     - cell rails in the strip and channels
   * - M3 to M5
     - signals, M5 straps at 5.4 um pitch
     - signals, M5 straps in the strip
   * - M6
     - grid and supply pins, 5.4 um pitch
     - VDD_AO straps in the strip
   * - M7
     - none
     - signals, straps dropping VDD_SW onto the partition pins and VDD_AO into the strip
   * - M8, M9
     - none
     - interleaved VDD_AO, VDD_SW and VSS straps at 10 um pitch

Each rail's bumps lie on a 50 um grid with 20 um pads. The die's width and height are each 35 um above a multiple of the bump
pitch, so the supply and ground grids can both start within 25 um of every edge. A site whose pad lies over a partition, or
over the channel between two, is VDD_SW, and every other supply site is VDD_AO. The script ``scripts/bump_sites.py`` writes
the sites into the sign-off configuration from the floorplan: 30 VDD_AO, 40 VDD_SW and 70 VSS bumps, 10 VDD_SW bumps over
each partition. The picture below is drawn by the same script (VDD_SW red, VDD_AO blue, VSS black, register files grey).

.. image:: images/kitimat_rse_bumps.png
   :width: 400

The limit of 3% per rail at 1.25 times the sustained FP32 power is 2.4% at the workload's own power, because static drop is
linear in current. It is shared as 0.4% in the partition and 2.0% at the top, since the top's grid spans 50 um between bumps
while a partition is fed over its whole M6 grid.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the port
     - clock
   * - ``in_*``, ``eg_*``
     - 450 ps
     - ``clk``
   * - ``tile_done*``, ``pm_*``
     - 550 ps
     - ``clk``
   * - ``apb_*``
     - 5 ns
     - ``pclk``
   * - every partition port
     - 700 ps
     - ``clk``

Every partition port is registered inside the partition, except ``line_ready``, which reaches the FIFO pointers and ``hold``
through six gates and has 165 ps of slack at placement. The partition's clock tree is budgeted at 255 ps of insertion at
SS, its routed figure with a margin, and the top delivers the partition clock pins earlier than its own flops by the
insertion that the partition's tree reaches (see Clock trees). Crossings between ``clk``, ``pclk`` and ``tck`` are
bounded to one core period with their hold checks removed, because every crossing goes through a two-stage synchronizer or
is held data qualified by one. SLVT must stay at most 28% of cells.

Clock trees
-----------

Each level's tree is built at both corners with the memories taken off the clock net. They are hung afterwards on the
nearest leaf of the ungated register tree, so that they are clocked with the flops around them and their inputs need few
hold buffers.

The partition's tree uses SLVT buffers. Its 277 clock gates sit on a tree of their own at about 145 ps, and the ungated
flops are balanced to the gated ones with 30 delay buffers, so every flop sees the level that the gates add. On the tree as
first built the flops' mean insertion was about 270 ps at SS and 190 ps at FF, and the SLVT buffers took only 5 ps off the
274 ps of an LVT tree (rse_bank clock tree and routing 1). Routed and extracted, the mean falls to about 240 ps at SS and
160 ps at FF. The insertion is therefore budgeted at 255 ps at SS, the routed figure with a margin of 15 ps. The margin is
the step between the early views and the routed ones (15.3 ps). The top's tree is balanced on the routed views, so the
margin only bounds how far the partition may grow before the top must be balanced again. The partition's view
session writes the mean beside each view, and the top reads it from there.

The top's 449 clock gates behind the wrappers (the staging slots, the descriptor pool's entries, the tile counters, the
schedulers' windows, egress and the APB registers) drive 9,680 of its 12,455 ``clk`` flops. The placer puts those flops
by their data logic, one bit column at a time, so the 37 flops of one pool entry lie over about 140 x 65 um and the 22
metadata flops of one staging slot over about 100 x 50 um. A tree built below each gate reaches them only through
subtrees of its own, which crowd the densest bins and arrive apart from the ungated flops around them. The flow
therefore clones each gate once its flops are placed. Their clock pins are split into clusters by halving the larger
side until a cluster's pin and wire load fits the gate's drive, and one clone (an ``ICGx4``, named after its gate with
a ``_clone`` suffix) stands beside each cluster and drives it directly. A cluster holds at most 12 fF, which keeps the
gate's output near 52 ps at SS on placement estimates and the routed clock pins within the 60 ps that sign-off allows
at TT. Every clone shares its gate's clock, enable and test-enable nets, so the function is unchanged and sign-off's
equivalence, structure and crossing checks read the cloned netlist as before. The tree is then built on the three
clock ports' nets only, so that the gates and clones are its sinks and no subtree grows beneath them. On run 16's
placement the clones (1,756 of them) took the tree buffers below the staging and pool gates from 2,315 to none, the
nets split after the tree from 208 (1,232 buffers) to 63 (195), and the densest 20 um bin from 48.7% to 40.3%, with
no clock pin over 60 ps at TT on estimates (kitimat_rse routing 6). The tree balances a clone's clock pin as a sink,
so the clone's own delay comes on top of its leaf: on the routed run 18 the egress clones in front of the output
registers left 38 port registers more than sign-off's 62.5 ps after the mean at SS, up to 84.4 ps. After routing, the
threshold-voltage swap stage takes such clones (and, where a register is over that limit, the leaf buffer that feeds
its clone) to their SLVT flavour, which has the same outline and pins; on run 18 that took 9 clones and 4 leaf buffers
and left the port registers within 60.6 ps at SS (kitimat_rse routing 9).

The top cannot reach a far partition's pin early enough through its own tree, because the clock enters at the north end of
the west edge and the east partition lies more than 500 um away. Each partition clock gate (an ``ICGx8DC``, since it drives
the pin across the crossbar band, where no buffer can stand) is therefore fed by a trunk of its own. A ``BUFx24`` every
90 um carries the clock from the port down the west edge and east to the middle of the four gates' row. There one buffer
drives the top's tree, and two equal branches of two ``BUFx24`` each feed a pair of gates, so that the top's flops and the
four pins share the wire up to the middle and every pin has the same wire and buffers behind it. Each pin must lead the
top's flops by the partition's insertion at both corners, 239 ps at SS and 160 ps at FF on the routed views. ASAP7 has one
RC set, so a trunk stage's wire delay is the same at both corners while its cell delay grows about 1.6 times from FF to
SS, and a 90 um stage is slower at SS by only 1.37 times. Run 16 tapped each gate at its nearest trunk buffer, so the far
partition had four stages more than the near one, and once the near one had been padded to match at SS its pin was still
35 ps late at FF. The tree's driver and each gate are therefore padded with cells chosen for their ratio of SS to FF delay
(``BUFx2`` in SLVT, LVT and RVT and ``HB1xp67``, from 1.5 to 2.1), each pad taken for the smallest miss over both corners.
The top's insertion is then the latency of the trunk, pads and gate to the partition pins plus the partition's insertion.
At the tree stage of run 17 the four pins lead the top's flops (684.4 ps at SS, 445.6 ps at FF) by 249.4 to 252.5 ps at SS
and 151.3 to 154.7 ps at FF, against 240.2 and 160.7 ps (kitimat_rse routing 6). At the tree stage of run 11 that is 437.8 ps plus 254.7 ps, 692.5 ps. On the extracted final data of run 12 the top's flops see
718.3 ps at SS and 447.6 ps at FF. There the east partition's pin leads them by 303.6 ps, 64 ps more than the routed
insertion, which is the offset that the clock report bounds at 30 ps.

.. list-table::
   :header-rows: 1

   * - budget item
     - SS figure
     - source run
   * - partition insertion, mean at its flops, extracted
     - 239.2 ps (239.1 to 240.5 ps over the four copies)
     - route 11 (kitimat_rse routing 1, Own checks on the final data 1)
   * - partition insertion, early views
     - 254.5 ps
     - run 11's early views (kitimat_rse routing 1)
   * - partition insertion budget
     - 255 ps (240 + 15)
     - route 11 with its margin
   * - latest partition pin
     - 437.8 ps
     - run 11, tree stage (kitimat_rse routing 1)
   * - top's flops, mean insertion
     - 692.5 ps at the tree stage, 718.3 ps extracted
     - run 11 (kitimat_rse routing 1), run 12 (Own checks on the final data 1)
   * - on-chip variation on a boundary path, setup or hold
     - 72 ps at 720 ps, 68 ps at 680 ps
     - derates of the functional constraints

The functional constraints of both levels derate cell and net delays by 0.95 early and 1.05 late, and the memories by
0.90 and 1.10. They give no separate factor for clock paths, so the clock paths take the same factors. A path between a
top flop and a partition flop shares only the ``clk`` port's net up to the two port buffers, so the derate acts on
nearly the whole insertion of each side, and pessimism removal can give back only that common part. With both sides
balanced at 720 ps, setup takes the launch path late and the capture path early and loses 1.05 x 720 - 0.95 x 720 =
756 - 684 = 72 ps. Hold takes the two paths the other way round and loses the same 72 ps. That is 5.8% of the 1,250 ps
period. At FF, where hold is also checked, the 447.6 ps give 45 ps. Had the partition met 200 ps, the top would need
about 40 ps less, and at 680 ps the loss would be 1.05 x 680 - 0.95 x 680 = 714 - 646 = 68 ps (5.4%). The higher budget
costs only 4 ps of margin, and the timing closure carries the whole pessimism. The flat timing of run 14 has no setup or
hold miss on a path across the boundary in any mode or corner (kitimat_rse routing 4).

Sizes
-----

The design was estimated at 112,000 cells, 24,000 in each of the four partitions and 16,000 of the top's own, with no
split below that level. With LANES at 4 the design has 170,551 standard cells at synthesis and 212,388 on the latest
physical data (the partitions of route 12 and the top at run 17's tree stage). The 28 memories are not counted. The
counts below are taken from each level's netlist, by the unit that an instance name starts with. Gates that synthesis
left unnamed (about three quarters of all cells) are counted with the unit of the nearest named cells that they feed,
and buffers that the flow inserted are counted apart by their names (``scripts/unit_cells.py``). Physical-only cells (taps and fill) are left out.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesis
     - latest physical data
   * - ``rse_bank``, each
     - 24,000
     - 29,935
     - 35,548 (route 12)
   * - four partitions
     - 96,000
     - 119,740
     - 142,192
   * - top's own logic
     - 16,000
     - 50,811
     - 70,196 (run 17's tree stage)
   * - total
     - 112,000
     - 170,551
     - 212,388

The partition is 25% over its estimate at synthesis. The four adder lanes take nearly half of it, and the count table
and the egress FIFO take most of the rest. Routing adds 5,614 cells that the flow inserts, which is 19% of the synthesis
count.

.. list-table::
   :header-rows: 1

   * - ``rse_bank`` unit
     - synthesis
     - route 12
     - reason
   * - adder lanes (``u_pipe``)
     - 14,202
     - 14,202
     - Four lanes of 3,534 to 3,561 cells, each one FP32 or two BF16 adds with round to nearest even.
   * - count table (``u_pipe``)
     - 2,178
     - 2,178
     - The 6-bit count of each of 256 lines is kept in flops (1,536), with one clock gate per line.
   * - pipeline control and data paths (``u_pipe``)
     - 5,627
     - 5,630
     - Port registers, forwarding of sums and counts, and selection between the memory and forwarded beats.
   * - egress FIFO (``u_fifo``)
     - 6,933
     - 6,938
     - Four 512-bit lines in 2,104 flops, and the line multiplexer and output register behind them.
   * - memory wrappers, BIST, reset synchronizer
     - 995
     - 986
     - Write data multiplexers and test logic of the four memories, and the BIST controller.
   * - inserted by the flow
     - none
     - 5,614
     - Hold buffers (1,669), clock tree buffers (1,465), repair buffers (1,265), port buffers (703) and the memory input
       buffers (512).

The top's own logic is 3.2 times its estimate at synthesis. Its 12,806 flops alone exceed that estimate: staging
metadata and list pointers (3,816), the pool's CAM and entry fields (2,700), egress (1,830), the four schedulers with
their windows (1,132), the address unit, APB, status, TAP, MBIST and power controller (1,152), ingress (738), tile
counters (728), the crossbar (706) and the isolate copies (4). The flow has inserted 19,412 cells by run 17's tree
stage. That database is not routed, so the routed top will be larger by the repair and hold buffers of routing.

.. list-table::
   :header-rows: 1

   * - top unit
     - synthesis
     - run 17's tree stage
     - reason
   * - control (``u_control``)
     - 23,692
     - 23,676
     - The 64-entry descriptor pool with its tile-ID CAM in flops (about 12,100), the tile counters (about 5,300), the
       address unit (about 3,500), and APB, status, TAP, MBIST and power control (about 2,800).
   * - staging (``u_staging``)
     - 9,175
     - 9,156
     - Metadata of 128 slots (3,712 flops and 256 clock gates), the bank queues, and the wrappers of eight register
       files.
   * - egress (``u_egress``)
     - 7,359
     - 7,356
     - Four beat slices of about 1,530 cells and 384 flops each, which pick a partition's line and register it.
   * - schedulers (``u_sched0`` to ``u_sched3``)
     - 3,768
     - 3,761
     - Four 8-entry windows (928 flops) and the one-cycle pick of the oldest eligible entry.
   * - crossbar (``u_crossbar``)
     - 2,809
     - 2,808
     - Rotation of four 128-bit beats to the partitions, registered (706 flops).
   * - ingress (``u_ingress``)
     - 1,798
     - 1,818
     - Input registers for the 512-bit flit and its header (738 flops).
   * - clamps, partition clock gates, isolate copies
     - 2,210
     - 2,209
     - One clamp per partition output (about 547 per partition, 512 of them on ``line_data``), and one clock gate and
       one isolate copy per partition.
   * - inserted by the flow
     - none
     - 19,412
     - Hold cells (7,239), repair buffers (7,810), clock gate clones (1,778), port buffers (1,383), and clock tree,
       split and trunk buffers (1,202).

LANES stays at 4. At 2 the partition would come nearer its estimate of 24,000 cells (22,815 at synthesis against 29,939
at 4, memories included), but a 128-bit beat would then take two cycles and the sustained rate would halve, against the
required one flit per cycle. Even then the design would have about 142,000 cells at synthesis, because the top's own
logic, not the lanes, holds most of the excess over 112,000.
