Top from placement to GDS
=========================

1. Run
------

The top was taken from synthesis of the committed RTL through scan
stitching, its clock trunk, the register trees, hold repair at SS and FF,
routing on M2 to M7, fill and the GDS merge. It reads the routed bank's
abstract, its Liberty views at SS and FF and its GDS. Synthesis gave 34,496
cells, over the sign-off ceiling of 34,000. The netlist of the final run is
that of the RTL at commit 4904ed3 (34,538 cells, -109 ps of worst slack under
ideal clocks at synthesis).

2. Scan chains
--------------

Chains 16 to 19 hold the 6,571 scan registers of core_clk and chains 20 and
21 the 1,571 of host_clk, cut along a serpentine over 10 um bands. Each
synchronizer's first stage stands right ahead of its second stage. Chains 0
to 15 pass through the banks, as the RTL connects them, and the trace of the
netlist checks that chain 4b+k enters bank b on its scan_in[k] and leaves on
scan_out[k]. ``build/hwb_top/scan_chains.tsv`` gives each chain's length and
inversion, the bank chains included.

3. Clock
--------

The bank clock pins are taken off core_clk before the trees are built. The
builder then gives the top's registers and memories their own trees from
the core_clk and host_clk pins. A trunk of BUFx12f cells runs from beside
the core_clk pin at the southwest corner up the west strip (x = 20 um) to
the middle channel, and east along it to the centre of an H. The centre
drives one end buffer above each bank column, 100.7 um away on either side,
and each end buffer drives the two bank pins 6 um above and below it.

Delay buffers then go in front of the H or the register tree until the
mean latency of the top's registers and that of the banks' registers (pin
arrival plus the 153 ps that the bank's Liberty view gives for its own tree)
lie within 12 ps. The table below gives the balance of the final run at SS.

==========================  ==============
Step                        Gap (bank-top)
==========================  ==============
Trees built                 -49.2 ps
One delay buffer at H       -25.2 ps
Two delay buffers at H      -6.6 ps
==========================  ==============

The latency was then measured flat, with the top and the four banks read as
netlists and each with its own parasitics, from the core_clk pin to every
register and memory clock pin (``make flat-clock``, derates included). The
limits are 600 ps of insertion and 100 ps of skew. Both are missed:

=====  =====  ============  ========  ========================================
Clock  Corner Insertion     Skew      Latest pins
=====  =====  ============  ========  ========================================
core   SS     654.4 ps      167.6 ps  ``u_table.g_tag[30].tag_q[10]`` (gated)
core   FF     454.3 ps      141.1 ps  ``u_table.g_tag[30].tag_q[10]`` (gated)
host   SS     167.3 ps      20.9 ps
host   FF     97.8 ps       13.5 ps
=====  =====  ============  ========  ========================================

The top's own tree spreads over about 85 ps, most of it between the free
branches and the 32 gated branches of the hazard table, and the banks add
about 60 ps of their own, so the two windows cannot share 100 ps with means
balanced. The earliest pins are drain-output and sequencer registers at
487 ps, and repair after routing moved some table clocks later still.

4. Pins
-------

The first route (the flow of commit 57d2c48 with the top's stage scripts
of 08bf8d8 before this change) left 336 markers, 232 of them among the
drain pins in the 18 um east strip, where the pin placer had bunched about 210 pins beside
their drivers between y = 100 and 200 um. The drain and status pins now
stand at even steps along their edges (1.34 um on the east edge), and the
next route left 4 markers.

5. Timing
---------

The top met its clock under ideal clocks after placement (+15.9 ps) and
missed by 36.5 ps behind the tree, but missed by 340 ps on global routes
and by 164 ps once routed and repaired. The failing paths are long wires
between units in one cycle, as the table below shows for the routed run.

=========================  =========  =========  ======  ===========
Endpoint unit, start unit  Worst      Endpoints  Gates   Distance
=========================  =========  =========  ======  ===========
table, gearbox             -164.0 ps  14         13      417 um
sequencer, sequencer       -154.2 ps  10         20      361 um
table, table               -146.2 ps  2          9       374 um
table, sequencer           -130.5 ps  36         15      257 um
journal, gearbox           -123.1 ps  4          16      356 um
lookup, table              -118.5 ps  3          10      398 um
drain output, table        -112.7 ps  1          13      360 um
=========================  =========  =========  ======  ===========

The gearbox, journal and FIFO sit in the west strip and the table where the
four banks meet, 250 to 440 um apart, and the compare-and-allocate cycle
crosses that distance. Placement alone cannot close it. It needs the RTL to
register the command and the table's outputs at the unit edges.

6. Sign-off
-----------

The first full run was stopped after a minute: every logic check failed to
read the final netlist, because the trunk's buffers and their output nets
shared names (``Cannot add cell `\clk_delay_0' because a signal with the
same name was already created``). The nets now carry a name of their own.

The second run (commit 4904ed3, RTL as committed at the time) ended in
SIGNOFF FAIL with 22 checks passed. Bench, mutants, equivalence, gate
simulation, routing (no router violation), LVS, power, levels and goals
passed. The failing checks fall into the classes below.

=============  =========================================================  ==========
Check          Sign-off's line                                            Owner
=============  =========================================================  ==========
slack          ``setup/func/SS: -0.15274 ns ... 577 of 18600 endpoints``  RTL
slack          ``output_setup/func/SS: -0.009785 ns ... to dr_valid``     RTL
slack          ``hold/func/FF: -0.022627 ns ... 9 of 18598 endpoints``    layout
slack          ``hold/func/TT: -0.007992 ns, scan_in[1] to u_bank_0``     layout
clocks         ``slew/func/TT: 76.635 ps (at most 60) ... 12 of 8697``    layout
clocks         ``port_skew/func/SS/core_clk: 0.059507 ns (at most         layout
               0.05555) ... 2 of 476 port registers``
electrical     ``port_buffers: 1 ports meet logic ...: dr_ready``         layout
ir             ``drop/VDD: 3.9066 % (at most 2) ... u_wr_fifo.g_macro[1]  grid
               .u_regfile.u_macro``, VSS 4.39 %
drc            ``M4.S.2``: 50, ``M4.W.3``: 7,368, ``M6.W.2``: 508         layout
structure      ``unread_input: wr_tuser[59] ... wr_tuser[63]``            RTL
crossings      ``nothing fails under the pending row                      open items
               hwb_top:crossings:reset/*: remove the row``
record         ``runs/signoff.csv has no row for hwb_top``                this run
=============  =========================================================  ==========

The M6.W.2 markers stand on every M5 strap where an M8 strap crosses it
(5.376 um apart along the middle channel): the grid stacks vias from M5 to
M8 with no M6 or M7 strap, so each stack leaves an M6 pad as wide as the
1.6 um M8 strap, against a largest M6 width of 0.64 um. The grid needs M6
and M7 straps of its own at the crossings, or M8 straps no wider than
0.64 um. The M4 markers lie inside the banks near the channel and at the
west edge of bank 1, where the bank's own run checked 50 of 247 windows
only, so they may come from the bank. The IR drop is at the FIFO register
files in the west strip, fed from M5 straps of 0.216 um alone.

The figures of the routed top are given below.

=======================  ==================
Figure                   Value
=======================  ==================
Setup WNS, SS            -152.7 ps (577 ends, -32.48 ns in all)
Setup WNS, FF            +175.0 ps
Hold WNS, SS / TT / FF   -4.4 / -8.0 / -22.6 ps
Clock latency, SS        490 ps (mean)
Clock skew (top only)    146 ps
Router violations        0
DRC markers judged       7,926
Power                    352.0 mW (338.6 mW in macros)
Static IR drop           4.39 % (VSS)
Placed cells             56,519 (61,173 with the banks)
=======================  ==================

7. ECO round
------------

The ECO stage read sign-off's parasitics at SS and FF, which gave the same
figures as sign-off (setup -153.3 ps, hold -22.8 ps). It put a buffer back
on dr_ready, added 2,942 hold buffers (hold +0.8 ps on those parasitics),
took up the wires of 1,434 nets and routed them again with no violation.
Timed on its own extraction after routing, the result is setup -161.8 ps and
hold -42.2 ps, so one round does not converge on this layout: the repair's
parasitics no longer hold once 3,000 cells move their wires. The ECO
database is ``build/hwb_top/6_eco.odb``, which sign-off does not read.

8. Not checked
--------------

The top was not signed off again after the ECO round, and the run was not
made with ``--record``. The scan shift simulation is not part of this run.
