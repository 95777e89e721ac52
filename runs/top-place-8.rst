Top placement: where the hazard table and the drain logic stand
===============================================================

1. Cause
--------

The top's routed layout of the freeze (top-signoff-3) missed setup at SS by
152.7 ps over 577 endpoints. Read at the routed database, the table's 32
tag clock gates stood in the middle channel at x 150 to 230 um, and the
52 registers behind each gate spread from x 25 to 355 um along it. The
table's gated branches therefore reached their registers 170 to 300 ps after
their gates, the enables of those gates lost up to 233 ps to skew, and the
broadcast nets of the compare-and-allocate loop took up to 700 ps of buffers
over 8 um between registers. The placer had drawn the table along the
channel toward the drain output at the east edge.

2. Runs
-------

Every run below placed the synthesized netlist of the frozen RTL (34,529
cells) with the committed flow, changed only as the table says. Slack and
TNS are core_clk at SS on the placement's estimated wires.

==============  ==========================================================  ========  ===========  =========
Run             Change                                                      WNS ps    TNS ps       Failing
==============  ==========================================================  ========  ===========  =========
top-place-6     none (freeze layout)                                        -35.7     -148.7       8
top-place-8     soft blockages over both channels                           -113.2    -2,273       52
top-place-9     and over the south strip east of x = 100 um                 -248.4    -5,969       63
top-place-10    channels blocked, table region over the whole west strip    -307.2    -116,575     1,145
                and drain-output region over the east strip
top-place-11    table region over the whole west strip only                 -320.2    -153,768     1,013
top-place-12    table region between the FIFO column and the journal        +0.3      0            0
top-place-13    as 12, channels blocked                                     -137.2    -5,249       160
top-place-14    as 13, west strip 70 um                                     -136.3    -3,141       61
top-place-15    as 14, drain-output region over the east strip              -776.5    -330,651     1,608
top-place-16    west strip 70 um, table region, channels open               -7.7      -7.7         1
==============  ==========================================================  ========  ===========  =========

A table region over the whole 287 um height of the west strip spreads the
table along it (registers up to 190 um apart), which is no better than the
channel. A region of 50 x 98 um between the FIFO column and the journal
keeps it compact, beside the lookup pins and the mouth of the middle
channel (top-place-12). Its clock tree then reached -56.1 ps at SS
with 9 failing endpoints, all on the drain port or the idle scan outputs,
but global routing overflowed (GRT-0116) at the west mouth of the middle
channel, where the lookup, placed in the channel, drew the strip's wires
between the bank corners. Blocking the channels put that logic back into
the 50 um strip and overfilled it (202 % of routing demand near the top of
the FIFO column).

Widening the west strip from 50 to 70 um (outline 478.66 x 299.16 um,
still 1.6:1) gave the logic room, and with the channels open the
placement met all but one idle scan output (top-place-16).

3. The drain port
-----------------

Runs 8, 9, 10 and 15 show the limit of placement alone. The drain port's
request handshake (``dr_req_valid``, ``dr_req_ready``, ``dr_ready``) meets
the table's compare-and-allocate loop within one cycle, because an offered
page is locked against merges from its offer until its acceptance reaches
the table. The port registers must stand beside the east pins, and the
table beside the gearbox and lookup in the west strip. Held apart by
regions, the paths between them reached -488 ps (``u_drain_out.request``
to ``u_table.has_newer``, 474 um) and -777 ps. Left free, the placer puts
the handshake registers in between, within 5 to 70 ps of closing on
placement wires. The lasting fix is a register stage on the handshake in
the RTL with the lock held a cycle longer, which the protocol models must
check again.

4. Not checked
--------------

Only top-place-12 and top-place-16 went on to the clock tree, and
top-place-12 failed global routing. Routing of top-place-16 is recorded in
top-route-4.
