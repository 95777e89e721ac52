Bank from placement to GDS
==========================

1. Run
------

The bank was taken from its placed database through scan stitching, the
clock tree, hold repair at SS and FF, global and detailed routing on M2 to
M5, fill and the GDS merge, and then signed off in full. The netlist is that
of the bank RTL at commit 9888e9a and later, 6,667 cells before scan, taps
and repair. The outline stays at 189.32 x 124.47 um (52% utilization).

2. Scan chains
--------------

The 1,143 scan flip-flops were cut into four chains along a serpentine over
10 um bands of the placed die. scan_en was left free in the layout's copy of
the constraints, so that hold repair also sees the shift paths, and
placement repair gave it a buffer tree. The chain lengths and inversions are
written to ``build/hwb_bank/scan_chains.tsv`` at placement and again from the
final netlist.

The table below gives the chains of the final netlist.

=====  ======  =========  ==================================
Chain  Length  Inverting  Ends
=====  ======  =========  ==================================
0      286     no         ``scan_in[0]``, ``scan_out[0]``
1      286     no         ``scan_in[1]``, ``scan_out[1]``
2      286     no         ``scan_in[2]``, ``scan_out[2]``
3      285     yes        ``scan_in[3]``, ``scan_out[3]``
=====  ======  =========  ==================================

3. SRAM clock pins
------------------

A trial took the 16 SRAM clock pins off the net before the tree was built
and hung each on the nearest register leaf after it. The northern SRAMs then
sat 50 to 76 um from their leaf drivers, with four SRAM pins on one leaf, and
their clock came 155 to 185 ps after the registers. repair_clock_tree brought
that to 129 ps only. Left on the net, the tree builder gave each SRAM pin a
leaf buffer of its own on the register tree, balanced with the registers.

The table below compares the two trees after CTS at SS, derates included.

=======================  ==================  ==================
Figure                   Hung on after CTS   Kept on the tree
=======================  ==================  ==================
Latency, least           164.7 ps            169.0 ps
Latency, most            350.3 ps            205.3 ps
Skew                     185.6 ps            36.3 ps
Hold buffers             1,676               747
=======================  ==================  ==================

The SRAM pins stay on the tree.

4. Routing
----------

Global routing left 2,704 tracks over the adjusted capacity on 2,502 gcell
edges, and every edge still had free tracks, so the logic band did not
overflow. Detailed routing ended with no violation after six iterations in
25 s, and no antenna rule is broken (the kit has none). The utilization of
52% was kept.

5. Sign-off
-----------

The first full sign-off (hwb_bank, commit 1163387) failed. The failing
checks fall into three classes:

- function (bench, coverage, mutants, gatesim, power, ir): the bench did not
  build, because the bank configuration lacked the register file's model
  (``Cannot find file containing module: 'fakeregfile_64x64'``). The
  configuration has it since.
- electrical: ``port_buffers: 39 ports meet logic with no buffer or pad
  between: ct_mask[0], ct_mask[1] ...``. Placement now puts a buffer on every
  input and output port before repair.
- record: ``runs/signoff.csv has no row for hwb_bank``. The next run is made
  with ``--record``.

Timing, routing, DRC and LVS passed. The second run (commit 57d2c48, with
``--record``) passed every check::

  PASS  electrical   13 of 13 items passed, 269 s
  PASS  slack        36 of 36 items passed, 269 s
  SIGNOFF PASS hwb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

The figures of the two sign-off runs are given below.

=====================  ================  ================
Figure                 Run 1             Run 2
=====================  ================  ================
Setup WNS, SS          +116.6 ps         +125.5 ps
Hold WNS, FF           +9.9 ps           +12.6 ps
Hold WNS, TT           +22.2 ps          +26.5 ps
Clock latency, SS      173 ps            180 ps
Clock skew             10.5 ps           13.9 ps
Clock slew             24.8 ps           34.5 ps
Router violations      0                 0
DRC markers judged     0                 0
Cell area              1,300.8 um2       1,294.8 um2
Placed cells           8,668             8,822
Power                  not run           76.4 mW
Static IR drop         not run           0.48%
=====================  ================  ================

The bank's Liberty views give 129 to 190 ps of clock tree inside the bank at
SS and 86 to 113 ps at FF, which the top's clock plan balances against.

A third run (commit 4904ed3) followed a rebuild with the clock pin 1 um long
(section 6 of the top's record). It passed as well, with setup +93.3 ps at
SS, but hold at FF came to +0.6 ps only, against +12.6 ps before: the hold
margin of 10 ps that repair keeps on global routes is not held through
detailed routing. Repair on extracted parasitics after detailed routing, as
the top has, is the next step for the bank.

6. Not checked
--------------

The scan shift simulation through the chains is not part of this run. The
flat hold of the bank inside the top is checked with the top.
