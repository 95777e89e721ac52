Own sign-off checks, first runs
===============================

1. Checks
---------

The sign-off command leaves four targets to the project: the scan shift, the
state after reset in four-state simulation, flat timing across the levels
with flat clock insertion and skew, and the SLVT share. The first three are
scripts in ``scripts/`` with make targets in ``scripts/checks.mk``. The SLVT
share is already counted by the floorplan check (``slvt`` item of
``scripts/check_floorplan.tcl``, at most 32% of the cells of the layout it
is given), so no script of its own was written. The tools that run each
check are given in ``tools/checks.mk``.

The table below lists the checks.

=================  ===============================  =====================================
Target             Script                           Inputs
=================  ===============================  =====================================
check-scan-bank    ``check_scan_shift.sh``          ``build/hwb_bank/6_final.v``,
                                                    ``scan_chains.tsv``
check-scan-top     ``check_scan_shift.sh``          top and bank ``6_final.v``,
                                                    top ``scan_chains.tsv``
check-reset-x      ``check_reset_x.sh``             RTL of ``design.json``,
                                                    ``tests/hwb_reset_x_tb.sv``
check-flat-bank    ``check_flat_timing.sh``         bank netlist, SPEF at SS and FF,
                                                    both modes' SDC
check-flat-top     ``check_flat_timing.sh``         top and bank netlists, top SPEF,
                                                    bank SPEF on each copy, top SDC
checks-bad         all three                        bad copies in ``build/checks/bad``
=================  ===============================  =====================================

The scan shift holds ``scan_en`` high with both clocks at 10 ns, shifts a
pattern of its own (a 16-bit LFSR seeded by the chain number, chain length
plus 16 bits long) into every ``scan_in`` at once, and compares every bit at
``scan_out`` after exactly the recorded length, with the recorded inversion.
The netlist runs from X on the kit's cell models (LVT and SLVT models are the
RVT ones renamed) and the SRAM models of ``tb/models``.

The reset check runs the top's RTL from X, holds both resets low for 16
``host_clk`` cycles, releases them with a lookup waiting, and then watches 200
``core_clk`` cycles. Every output is checked at each cycle, except
``rd_rsp_data``, ``dr_data`` and ``dr_user`` while their valid is low, and so
are 122 named control registers: the table's entry state and tags, the page
flags of the sequencer, configuration, journal, lookup, drain, gearbox and
FIFO state, and the slot flags and schedulers of each bank.

Flat timing links the level's netlist with the bank's, reads each bank copy's
parasitics with ``-path u_bank_N``, and times func and shift at SS and FF in
one session each. Insertion is the latest late arrival of ``core_clk`` at any
register, SRAM or register-file clock pin, and skew the spread of those
arrivals. OpenSTA runs it, because on the bank's own inputs it gave the
sign-off timer's slacks, where the layout tool's timer was 10 ps (FF) and
23 ps (shift at SS) off on port paths.

2. Results
----------

The table below gives the first runs. The bank's netlist is that of its
final stage of 17:56, the top's that of 18:43. The reset check ran on the RTL
of commit 34d1522.

===========  ========  ======  ============================================================
Check        Level     Result  Figures
===========  ========  ======  ============================================================
scan shift   hwb_bank  pass    4 chains (286, 286, 286, 285), 588 cycles, every bit right;
                               the ECO netlist passes as well
scan shift   hwb_top   pass    22 chains (longest 1,643), 3,302 cycles, every bit right
reset X      hwb_top   pass    28,743 checks over 201 cycles, none unknown, lookup answered
flat timing  hwb_bank  pass    setup +125.5 ps, hold +12.6 ps, insertion 202.5 ps, skew 24.8 ps
flat timing  hwb_top   fail    see section 4
===========  ========  ======  ============================================================

The flat run of the bank alone was compared with the bank's last sign-off
run, on the same netlist, parasitics and constraints. The table below gives
both.

===========  ===========  ===========
Slack        Flat         Sign-off
===========  ===========  ===========
func SS      +125.5 ps    +125.5 ps
func FF      +335.7 ps    +335.6 ps
shift SS     +6666.0 ps   +6666.6 ps
shift FF     +6824.7 ps   +6824.6 ps
hold SS      +43.8 ps     +43.8 ps
hold FF      +12.6 ps     +12.6 ps
===========  ===========  ===========

3. Bad inputs
-------------

Each check was run once on a bad input, and each failed. ``make checks-bad``
repeats all three.

====================================================  =================================================
Bad input                                             Output
====================================================  =================================================
chain table with chain 1 at 287 registers             ``SCAN FAIL: chain 1: 144 of 303 bits wrong``
bank netlist with the SI pins of two registers        ``SCAN FAIL: chain 1: 142 of 302 bits wrong``,
swapped                                               ``chain 3: 141 of 301``
table RTL with ``| ~core_rst_n`` taken out of the     ``RESET X FAIL: u_table.tag is unknown at
tag gate's enable                                     34.472 ns`` (also stream, jidx, older)
bank functional SDC at 950 ps                         ``func SS FAIL setup WNS -35.5 ps TNS -1002.7 ps``
====================================================  =================================================

Note that with the tag gate broken every output stayed known, because an
invalid entry masks its tag. Only the checks of named registers caught it.

4. Flat timing of the top
-------------------------

The first top run read the top's SPEF with 3,589 warnings of nodes not found.
Nine buffers of the top's clock H-tree (``clk_trunk_0`` to ``clk_trunk_2``,
``clk_feed_0``, ``clk_feed_1``, ``clk_h_centre``, ``clk_h_east``,
``clk_h_west``, ``clk_delay_0``) bear the names of their output nets. The
timer reads a node such as ``clk_feed_0:10`` as pin 10 of the instance, drops
it, and the nets lose their wire parasitics. The check now renames such
instances in run-time copies of the netlist and the SPEF. Any run that reads
that SPEF, sign-off's timing of the top included, has the same fault until
the clock script gives those buffers names of their own.

The table below gives the top's figures before and after the renaming, in
func at SS.

=========  ===========  ===========
Figure     Before       After
=========  ===========  ===========
Setup      -153.0 ps    -155.1 ps
Hold       -42.6 ps     -42.6 ps
Insertion  546.5 ps     552.5 ps
Skew       244.0 ps     165.8 ps
=========  ===========  ===========

The table below gives every mode and corner of the top after the renaming.

=====  ======  ==========  ==========  =========  ========
Mode   Corner  Setup       Hold        Insertion  Skew
=====  ======  ==========  ==========  =========  ========
func   SS      -155.1 ps   -42.6 ps    552.5 ps   165.8 ps
func   FF      +107.3 ps   -53.6 ps    366.7 ps   121.4 ps
shift  SS      +595.3 ps   -42.6 ps    552.5 ps   165.8 ps
shift  FF      +806.2 ps   +3.6 ps     440.1 ps   146.0 ps
=====  ======  ==========  ==========  =========  ========

The shift run at FF read the top's netlist of 19:03, which replaced that of
18:43 while the check ran, so its row belongs to a later layout than the
other three. A run of all four on one netlist is still to be made.

The worst setup paths cross the hierarchy or the tree's branches: from
``u_bank_3/u_lookup.lo_busy_q`` to ``u_table.has_newer[20]`` (-155.1 ps) and
from ``u_table.active[1]`` to ``u_drain_out.dr_req_ready`` (-153.0 ps). The
worst hold paths run between tag registers of the table
(``u_table.g_tag[10].tag_q[35]`` to ``u_table.g_tag[18].tag_q[34]``,
-42.6 ps). The latest clock pins lie inside the banks and behind the table's
tag gates, the earliest at the drain output rows. Skew is 66 ps over its
limit at SS and 21 ps at FF, and insertion meets its limit with 47 ps to
spare at SS.
The top's parasitics are the router's own extraction, as no sign-off run of
the top has left its own yet.

5. Later layouts
----------------

Both levels were rebuilt during these runs (bank 19:08, top 19:03). The
check now takes the sign-off parasitics only while they are no older than the
netlist, else the flow's own extraction. On the bank of 19:08 the scan check
passes and flat timing, on the flow's SPEF, gives +82.0 ps setup and +7.4 ps
hold at SS, with 195.8 ps insertion and 24.8 ps skew. The top of 19:03 passes
the scan check (22 chains, 3,286 cycles). The clock script now names the
tree's nets apart from their buffers, so the next top needs no renaming.

6. Not checked
--------------

The top's SPEF came from the layout flow, not from sign-off's extraction, so
the top's figures may move once sign-off has run on it. The scan check does
not test capture, and the reset check judges the registers it names and the
outputs, not every register of the design.
