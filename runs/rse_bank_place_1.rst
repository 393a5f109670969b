rse_bank placement 1
====================

Run: ``make bank-place bank-timing bank-check`` at commit 612de89 (8 threads, about 10 minutes through legalization).

The partition was first cut at 83 x 189 um. Synthesis gave 29,939 cells against the planned 24,000, so the outline was widened
to keep the routed utilization near 54%: 4,537 um2 of cells and taps, grown by 16% for scan, tree, repair and hold buffers,
plus 318 um2 for about five hold buffers on each macro input, plus 5,618 um2 of macros, over a core of 110.4 x 189 um.
Placed utilization is 48.8%, leaving room for that growth.

.. image:: ../doc/images/rse_bank_placed.png
   :width: 300

The picture shows the four line memories flush with the west and east edges, the port band along the north edge, and the
logic column between the macros. The cells crowd the northern two thirds, because every port is on the north edge and the
count table and FIFO sit near the ports. The southern third holds only the macro pins' fan-in. Routing will show whether
the crowding costs overflow.

Timing at SS with ideal clocks, 5% derates and 30 ps uncertainty::

    worst slack max 165.41
    tns max 0.00
    worst slack min 9.56
    Startpoint: line_ready (input port clocked by clk)
    Endpoint: u_fifo.hold$_SDFF_PN1_

The worst path starts at the ``line_ready`` port, which feeds the FIFO pointers through six gates, and the worst
register-to-register path (count lookup) has about +220 ps. Scan: 8 chains of 728 or 729 flops, all on ``clk``, none ending
on a synchronizer's first stage. SLVT is 11.5% of the placed cells. The floorplan check passed 72 of 72 items, and failed on
both of its bad inputs (signal routing on M6 in the settings, and a macro moved 1 um off the east edge).

Not checked in this run: the fast corner, the shift mode, and clock-tree effects (ideal clocks).
