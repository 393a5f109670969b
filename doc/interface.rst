Kitimat-RSE interface
=====================

Kitimat-RSE sums the contributions of remote ranks to a tensor tile, line by line, and sends each line out once every rank
has contributed. You program it with descriptors over APB, feed it flits on the ingress port, and take finished lines from
the egress port. This page states what is seen at the ports and registers. All core-domain signals are sampled on the
rising edge of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     -
     - core reset, active low, asynchronous to ``clk``, held for at least 16 ``clk`` cycles
   * - ``in_valid``, ``in_ready``
     - in, out
     - ``clk``
     - ingress handshake; a flit is accepted in a cycle with both high
   * - ``in_tile[15:0]``
     - in
     - ``clk``
     - tile ID of the flit
   * - ``in_coord[63:0]``
     - in
     - ``clk``
     - coordinate d of the line in bits [16d+15:16d], d = 0 to 3
   * - ``in_data[511:0]``
     - in
     - ``clk``
     - one 64-byte line of one rank's contribution
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - ``clk``
     - egress handshake; a line is delivered in a cycle with both high
   * - ``eg_tile[15:0]``
     - out
     - ``clk``
     - tile ID of the line
   * - ``eg_addr[57:0]``
     - out
     - ``clk``
     - destination line address (64-byte units)
   * - ``eg_data[511:0]``
     - out
     - ``clk``
     - the summed line, in the layout of ``in_data``
   * - ``tile_done``, ``tile_done_id[15:0]``
     - out
     - ``clk``
     - one-cycle pulse when the last line of a tile has been delivered
   * - ``pm_off_req``
     - in
     - ``clk``
     - power manager asks to switch the partitions off; low again means the rail is good
   * - ``pm_off_ack``
     - out
     - ``clk``
     - partitions are isolated and may lose power
   * - ``pm_idle``
     - out
     - ``clk``
     - no tile is queued
   * - ``pclk``, ``preset_n``
     - in
     -
     - APB clock (100 MHz, asynchronous to ``clk``) and APB reset, active low
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``, ``apb_wdata[31:0]``
     - in
     - ``pclk``
     - APB request
   * - ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - out
     - ``pclk``
     - APB response; ``apb_ready`` low inserts wait states
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - ``tck``
     - IEEE 1149.1 test access port (25 MHz, asynchronous); ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in[46:0]``, ``scan_out[46:0]``
     - in, out
     - shift
     - scan chains: 0 to 12 on ``clk``, 13 on ``pclk``, 14 on ``tck``, 15 + 8b + j is chain j of partition b

``clk`` runs at 800 MHz, and ``pclk`` and ``tck`` at or below 100 and 25 MHz. Every output is driven from a flip-flop.
Every input goes to a flip-flop before any logic that is wider than one gate.

Data formats
------------

Beat k of a line is bytes 16k to 16k+15 (``in_data[128k+127:128k]``). A descriptor's format selects how the line is
read.

.. list-table::
   :header-rows: 1

   * - format
     - values per line
     - value i
   * - FP32 (0)
     - 16
     - bits [32i+31:32i], IEEE 754 binary32
   * - BF16 (1)
     - 32
     - bits [16i+15:16i], bfloat16

The result for a buffer line is the left fold of its contributions in the order in which the ingress port accepted them,
starting from negative zero. Each addition rounds to nearest, ties to even, and keeps subnormal inputs and results. A BF16
addition rounds the exact sum of two bfloat16 values to bfloat16. An overflow gives infinity of the sum's sign. Every NaN
result, from a NaN operand or from the sum of opposite infinities, is the canonical quiet NaN (0x7FC00000 in FP32, 0x7FC0
in BF16). Negative zero plus positive zero is positive zero, so the starting value is the exact identity and a one-rank tile
returns its contribution unchanged, NaN payloads aside.

Descriptors
-----------

A descriptor is four 64-bit words.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - control
     - [15:0]
     - tile ID
   * - control
     - [16]
     - format (0 FP32, 1 BF16)
   * - control
     - [23:17]
     - rank count, 1 to 64
   * - control
     - [33:24]
     - buffer base line, 0 to 1023
   * - destination
     - [57:0]
     - destination line address of the tile's first line
   * - count
     - [16d+15:16d]
     - count of dimension d
   * - stride
     - [16d+15:16d]
     - stride of dimension d, in buffer lines

Other bits must be written as 0 and are ignored.

A flit of a queued tile with coordinates c0 to c3 belongs to buffer line ``(base + offset) mod 1024``, where
``offset = c0 x stride0 + c1 x stride1 + c2 x stride2 + c3 x stride3``. The line's bank is bits [1:0] of the buffer line. The
finished line leaves with ``eg_addr = (destination + offset) mod 2^58``. The tile has ``count0 x count1 x count2 x count3`` lines, and it
is complete when each of them has received the rank count of contributions and has been delivered.

The span of a descriptor is ``1 + sum over d of (count_d - 1) x stride_d`` lines.

Push checks
~~~~~~~~~~~

A push is checked in the order below, and the first failing check rejects it. During a core reset a push is rejected with
code 8 at once, because the core cannot check it. Every rejected push, code 8 included, completes with ``apb_slverr``,
writes its code to PUSH_RESULT and has no other effect.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - code
     - reason
   * - 0
     - accepted
   * - 1
     - rank count outside 1 to 64
   * - 2
     - a count is zero
   * - 3
     - span over 1,024 lines
   * - 4
     - coordinates alias: taken in order of increasing stride, each dimension whose count exceeds 1 must have a stride of
       at least the span of the dimensions before it (ties in stride are taken in dimension order)
   * - 5
     - the tile ID is already queued
   * - 6
     - the buffer lines overlap those of a queued tile: the circular intervals from base to base + span - 1 (mod 1024)
       of the two tiles share a line
   * - 7
     - all 64 entries are in use
   * - 8
     - the engine accepts no push now: core reset, BIST, or a power sequence other than on or off

Code 6 compares intervals, so two tiles that interleave without sharing a line are rejected too. Code 4 accepts every
layout in which the dimensions nest in some order, which covers every permutation of a dense or padded tensor.

APB registers
-------------

Offsets are in bytes. Every access is 32 bits wide. An access to an offset not listed, or not a multiple of 4, completes
with ``apb_slverr`` and reads 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - ID
     - RO
     - 0x52534501
   * - 0x004
     - STATUS
     - RO
     - [0] no tile queued, [1] power on (the power sequence is idle), [2] power off (the partitions are off and their
       restore has not begun), [3] BIST (MBIST_CTRL is 1, running or finished), [14:8] queued entries (0 to 64). Bits [1]
       and [2] both read 0 while the engine drains, aborts or restores, and every other bit reads 0.
   * - 0x010 to 0x02C
     - DESC0 to DESC7
     - RW
     - descriptor holding registers: DESC0 and DESC1 hold the control word (low, high), DESC2 and DESC3 the destination,
       DESC4 and DESC5 the counts, DESC6 and DESC7 the strides
   * - 0x030
     - PUSH
     - WO
     - a write pushes DESC0 to DESC7 and completes when the core has answered; reads 0 without ``apb_slverr``
   * - 0x034
     - PUSH_RESULT
     - RO
     - code of the last push, 0 after an APB reset
   * - 0x040
     - DROP_UNKNOWN
     - RO
     - flits dropped because their tile is not queued
   * - 0x044
     - DROP_RANGE
     - RO
     - flits dropped because a coordinate is not below its count
   * - 0x048
     - ABORTED
     - RO
     - tiles aborted by a power-off
   * - 0x04C
     - DONE
     - RO
     - tiles completed

The counters saturate at 0xFFFFFFFF and are cleared by a core reset. A dropped flit is counted within 8 cycles of its
acceptance. STATUS and the counters live in the core clock domain, so reading them takes wait states. At the rated clocks
a read of STATUS or a counter takes at most 6 wait states and a push at most 16. While the core is in reset they read 0 with ``apb_slverr``. A write to a read-only
register completes with ``apb_slverr`` and has no effect. The holding registers keep their contents after a push, so you
can push a similar descriptor by rewriting only the words that change.

Ingress
-------

``in_ready`` is low while the core is in reset, from the fourth rising edge of ``clk`` at which ``pm_off_req`` is high until
the partitions have been restored, while BIST runs, and while staging has too few free slots to take every flit that could still arrive before the next free count is
seen. A flit is accepted in a cycle with ``in_valid`` and ``in_ready`` high. A flit that has not been accepted may be
withdrawn or changed. The port never stalls on the content of a flit.

An accepted flit whose tile is not queued is dropped and counted in DROP_UNKNOWN. One whose tile is queued but whose
coordinate d is not below count d is dropped and counted in DROP_RANGE. Every other flit is one contribution to its line.
Every queued tile accepts flits from the cycle after its push completes, in any order of tiles and ranks. The design does not
know which rank sent a flit. The sender must send each line of a tile exactly rank-count times.

The sustained rate is one flit per cycle when lines spread evenly over the banks, including runs of up to 64 flits for one
line (a fair router interleaving the ranks flit by flit, each rank sending its lines in order).

Egress
------

A line is offered on ``eg_*`` once its last contribution has been summed. ``eg_valid`` stays high, with ``eg_*`` unchanged,
until the line is delivered. Lines of different banks leave in a round-robin order, and lines of one tile may leave in any
order. ``eg_ready`` may stay low for any time without loss.

Tile done
---------

A line counts as delivered in the cycle in which ``eg_valid`` and ``eg_ready`` are high. When a tile's last line
is delivered, ``tile_done`` is high in the second cycle after that delivery, for one cycle, with ``tile_done_id`` set to the
tile ID. DONE increments and the tile's entry is free from the same cycle. A flit is looked up in the cycle after it is
accepted, so one accepted in the cycle before ``tile_done`` finds the tile no longer queued. Two tiles never complete in
the same cycle, because one line is delivered per cycle at most.

Power sequence
--------------

The partitions sit on the switched rail. To switch them off, the power manager raises ``pm_off_req``. The engine then

1. drops ``in_ready`` within three cycles (a flit accepted in those cycles is taken as usual and aborted with its tile),
2. stops starting new flits into the banks and lets those already started finish,
3. discards the flits waiting in staging and aborts every queued tile (the entries are freed, ABORTED counts them, no
   ``tile_done`` is given, and later flits of those tiles are dropped as unknown),
4. waits until a line already on ``eg_*`` has been delivered, and discards the lines that have not reached ``eg_*``,
5. stops the partition clocks, sets the clamps and raises ``pm_off_ack``.

The rail may then be switched off. While ``pm_off_ack`` is high, pushes are accepted and every register can be read. When the
rail is good again, the power manager drops ``pm_off_req``. The engine runs the partitions' clocks with their reset held for
16 cycles, releases the clamps, drops ``pm_off_ack`` and raises ``in_ready`` again. Tiles pushed while the partitions were off
accept flits from then on.

Counted from the first rising edge of ``clk`` at which ``pm_off_req`` is high, no new line reaches ``eg_*`` after the
35th edge. ``pm_off_ack`` is high from the 38th edge when ``eg_ready`` stays high. Otherwise it is high by the 39th edge
or by the fourth edge after the delivery of the line held on ``eg_*``, whichever is later. A request first seen at the
first or second rising edge after ``rst_n`` rises meets the end of the reset (Resets): ``pm_off_ack`` is high from the
fourth edge after ``rst_n`` rises. One first seen from the 3rd to the 23rd edge after ``rst_n`` rises is counted from
the 24th. After ``pm_off_req`` falls, ``pm_off_ack`` is low from the 24th rising edge and ``in_ready`` high from the
25th. After ``rst_n`` rises with ``pm_off_req`` low, ``in_ready`` is high from the 26th rising edge.

``pm_idle`` is high when no tile is queued. It rises two cycles after the ``tile_done`` or abort that leaves no tile
queued, and falls before the push that queues a tile completes. ``pm_off_req`` must stay high until ``pm_off_ack`` has
risen, and low until ``pm_off_ack`` has fallen.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``rst_n``
     - Empties the queue without ``tile_done`` and without counting aborts, discards every flit and line inside the engine,
       clears the counters, and puts the partitions into the off state (clamps set, clocks stopped, reset held).
       Counted from the first rising edge of ``clk`` after ``rst_n`` falls (the next one if the fall comes within a setup
       time of it), ``in_ready`` and ``eg_valid`` are low from the fourth edge. A flit accepted before then is discarded. A
       line delivered at the second or third edge leaves the port, but its tile gets no ``tile_done`` and counts as lost
       like the other queued tiles. When the reset ends with ``pm_off_req`` low, the
       engine restores the partitions as in the power sequence and then raises ``in_ready``. When it ends with ``pm_off_req``
       high, the engine raises ``pm_off_ack`` and stays off. During a core reset, reads of core registers return ``apb_slverr``
       and a push is rejected with code 8. ``pm_off_ack`` is low and ``pm_idle`` is high during reset, since no tile is queued.
   * - ``preset_n``
     - Clears PUSH_RESULT, the APB handshake and the holding registers. Queued tiles, traffic and counters are untouched. A push
       that the reset interrupts either took effect or did not, which you can tell from STATUS. After the reset ends, an access
       to DESC0 to DESC7 or PUSH waits until the core has closed any crossing that the reset left open.
   * - ``trst_n``
     - Puts the TAP into Test-Logic-Reset with IDCODE selected, and clears the BIST start request. While ``trst_n`` is low, no
       BIST can start, even without ``tck`` edges. The TAP stays in Test-Logic-Reset for the first two rising edges of ``tck``
       after ``trst_n`` rises, whatever ``tms`` is. The core and APB are untouched.

A reset must be held for at least 16 cycles of its clock with the clock running. Each reset reaches its logic through a
two-stage synchronizer, so the logic leaves reset two cycles of its clock after the pin rises. An APB access in the first
cycle after ``preset_n`` rises is served with wait states, a flit offered in the first cycle after ``rst_n`` rises waits
because ``in_ready`` stays low until the restore has finished, and a TAP move in the first cycle after ``trst_n`` rises is
ignored as stated above.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value 0101) and no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0x1
     - IDCODE (selected in Test-Logic-Reset)
     - 32 bits, 0x15E01001
   * - 0x8
     - MBIST_CTRL
     - 1 bit, captures its current value: 1 starts BIST of all 28 macros, 0 ends it
   * - 0x9
     - MBIST_STATUS
     - 10 bits, read only: [0] top done, [1] top fail, [2+2b] partition b done, [3+2b] partition b fail
   * - 0xF and every other code
     - BYPASS
     - 1 bit

BIST runs March C- on every word of the 28 macros at the core clock. March C- makes ten accesses per word, so a partition's
done bit rises no earlier than 2,560 cycles after the start reaches it, and the top's after 1,280. Done bits rise when each level has finished and stay
high while MBIST_CTRL holds 1. A fail bit is valid once its done bit is high. Writing 0 to MBIST_CTRL clears every done and
fail bit. BIST overwrites descriptors, staged flits and
bank lines, so the engine accepts no flit and no push while MBIST_CTRL is 1, and you must apply a core reset before traffic
resumes. Start BIST with no tile queued and no line on ``eg_*``; ``eg_valid`` and ``tile_done`` then stay low until that
core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - contributions to one line
     - summed in ingress acceptance order, whatever the banks and staging do in between
   * - flits of different lines
     - may be summed and delivered in any order
   * - two banks wanting the egress port
     - round robin between the banks that have a line ready
   * - the four banks reading staging
     - never collide, because each bank reads a different beat of staging in every cycle
   * - a push while all 64 entries are in use
     - rejected with code 7
   * - a push during a core reset, BIST or a power sequence step other than on and off
     - rejected with code 8
   * - a flit for a tile whose push has not yet completed at the APB port
     - may be dropped as unknown; the tile accepts every flit offered after its push has completed
   * - a flit for a tile accepted from the cycle before its ``tile_done`` on
     - dropped as unknown
   * - the last line of a tile and a new push
     - the push may take the entry in the cycle after ``tile_done``
   * - a core reset in mid-traffic
     - everything inside is discarded, see Resets
   * - an APB reset during a push
     - the push completes in the core or is not taken, see Resets

Rules for the sender and software
---------------------------------

Each line of a queued tile must receive exactly its rank count of flits. Queued tiles must use disjoint buffer lines, which
push check 6 enforces. A tile ID that was aborted by a power-off or lost in a core reset must not be queued again until every
flit of its old instance has reached the ingress port and been dropped, because an old flit would otherwise count as a
contribution to the new one. Use a new tile ID for a retry.
