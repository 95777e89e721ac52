Clock gates copied by place, and the top of the lookup walk fix
================================================================

1. Cause
--------

The top of e9483fd missed setup at the hazard table's clock gates
(top-route-14, record signoff-10). Placement lays the table out by bit along
the middle channel, while its clock is gated by entry, so the 52 registers
of one entry lay from x = 0 um to 296 um behind one gate. The gate's branch
then put its clock pin about 290 ps ahead of its registers, and the entry's
write enable, the end of the one-cycle compare-and-allocate loop, lost that
much of the cycle. The entries' fields lie in groups (journal index by the
journal, older-copy links near x = 90 um, tag bits from x = 160 um to 290 um,
stream bits at the east end), so the registers behind one gate form four or
five clusters.

2. Fix at placement
-------------------

After global placement, every clock gate whose registers lie more than 60 um
apart is copied into each group of them that fits a 60 um square, with the
same clock, enable and test enable, and each gate is placed at the centre of
its group (7c2b94a, top-route-17). The 58 gates of the top gained 141
copies, all but a few in the table. Sign-off's equivalence checks prove
clock gates as enables, so copies of a gate need no setting.

The table compares the layout flow's own figures at SS (hold at SS and FF)
with the first build of e9483fd.

=====================================  ==================  ==================
Figure                                 top-route-14        top-route-17
                                       (e9483fd)           (7c2b94a)
=====================================  ==================  ==================
Placement, setup WNS                   +53.7 ps            +38.5 ps
Clock trees, setup WNS (ends)          -11.8 ps (1)        -6.0 ps (1)
Global route, setup WNS                -251.7 ps           -168.5 ps
Global route, TNS (ends)               -54.4 ns (773)      -20.2 ns (391)
Gate clock ahead of its registers      289 ps              94 to 145 ps
Routing stage, setup WNS (ends)        -51.4 ps (216)      +0.8 ps (0)
Routing stage, hold WNS                -35.4 ps            +10.1 ps
=====================================  ==================  ==================

At global route the worst paths still end at the copies' enables, launched
from the gearbox's command register. The enable now reaches four or five
gates spread along the channel, and in the worst path 240 ps of its
1,065 ps go on the three buffers that carry it to them:

.. code-block:: text

   -168.5 u_table.g_tag[18].u_gate.u_icg_part4/ENA  from u_gearbox.cmd_tag[5]  skew -106.1 ps

The repair on extracted parasitics closed them, and the routing stage ended
at +0.8 ps. A second build of the same commit gave the same figures to
0.1 ps.

3. Sign-off of the ECO layout
-----------------------------

The ECO stage of 7c2b94a, run on that routing stage, found nothing to repair
in the flow's timing (+0.7 ps) and padded 1,818 narrowly met hold ends with
1,209 buffers. Sign-off's parasitics, slack and clocks checks alone were
then run on its layout (top-eco-1):

.. code-block:: text

   fail setup/func/SS: -0.005967 ns (at least 0), dr_req_valid to u_sequencer.request$_SDFF_PP0_/D; 2 of 18892 endpoints miss
   fail slew/func/TT: 68.581 ps (at most 60), u_table.g_tag[31].tag_q[28]$_SDFF_PP0_/CLK; 4 of 8765 pins over

Every other item passed, the table's gate paths among them at +9 ps or more.
The two misses are the drain port's inputs (``dr_req_valid``, and
``dr_ready`` into ``u_drain_out.dr_req_ready`` at -2.2 ps). The port budgets
count from a register of mean clock arrival, which sign-off took as
``u_wr_fifo.head_crc[27]`` (499 ps at SS), while both capture registers see
the clock at 447 ps. The layout's timer read these paths 7 ps better, and
which reference register it took was not read out. The four
pins over the slew limit hang on one leaf buffer of a copied gate, whose 13
registers had spread to 73 um by the end of routing.

The runs below were made on the routing stage of top-route-17, each on the
ECO stage alone, except top-route-18.

============  ========================================================  ===========================================
Run           Change                                                    Result
============  ========================================================  ===========================================
top-eco-2     ECO repair aims at 10 ps of setup slack everywhere         repair kept no step, flow -2.6 ps; dropped
top-eco-3     ECO repairs to port budgets 10 ps tighter                  repair kept no step (-6.8 ps against the
                                                                        tighter budgets); dropped
top-route-18  the routing stage repairs to port budgets 10 ps tighter    routing stage -59.8 ps over 184 ends;
                                                                        dropped
top-eco-4     as top-eco-3, with SLVT cells free as in the routing       sign-off setup +9.4 ps, hold +9.0 ps;
              stage's repair (d6dccb8)                                  clock slew 68.6 ps at TT
top-eco-5     a leaf clock net over 60 ps at SS split, the copy taking  clock slew 67.0 ps at TT on the split
              the registers furthest from the driver                    copy of entry 5's gate
top-eco-6     the split takes the far half along the loads' wider side  sign-off setup +9.5 ps, hold +6.0 ps,
              (40c0a15)                                                 clock slew 48.0 ps; slack and clocks pass
============  ========================================================  ===========================================

Top-eco-2 to top-eco-5 and top-route-18 ran on uncommitted changes of the
flow. The routing stage of top-route-18 moved by 60 ps for a change that
touched only port paths, so the routing stage was left as in top-route-17,
and the margin and the split went into the ECO stage. In top-eco-4 the repair
changed six cells, five of them to SLVT, and met the tighter budgets by
0.3 ps. In top-eco-5 the copy of entry 5's gate, an ICG rather than a
buffer, sat between two groups of registers on either side of its driver.
Top-eco-6 split two nets, one behind a buffer and one behind a gate, and
left no register clock pin over 60 ps at SS. Its flow timing ends at -2.2 ps
over three gate enables launched from entry 31, whose clock the split made
later, and sign-off times the same paths at +9.5 ps or more.

4. Clean build of 448aaf0
-------------------------

Commit 448aaf0, which holds the three flow changes and drops the pending row
``hwb_top:slack``, was cloned into an empty build folder and built and
signed off with ``make signoff THREADS=8``. Every stage gave the figures of
the runs above to 0.1 ps, and the ECO stage split the same two clock nets.
The bank passed (bank-signoff-11). The top's run (top-signoff-11) failed on
the record alone, because the top's rows of ``runs/signoff.csv`` had been
taken out for its changed figures, and was open on the DRC row. The top was
then signed off again on the same folder with ``--record``
(top-signoff-12), which wrote its figures.

.. code-block:: text

   SIGNOFF PASS hwb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hwb_top: run once with --record, and commit it
   SIGNOFF FAIL hwb_top (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, faults
   OPEN  drc          3 of 4 items passed, 992 s
           fail rule/M4.S.2: 644 of 'Min. horizontal spacing between M4 : 40nm' ...
   SIGNOFF OPEN hwb_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   SRAM GAPS PASS hwb_top: 644 M4.S.2 markers read, 644 inside pin-to-stripe gaps, 0 outside
   FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF

``make signoff`` itself ended with five steps passed and one failed, the
top's sign-off on its record. The project's own checks passed: scan shift
on all chains of both levels, the four-state run after reset, flat timing,
the SRAM gap check, the floorplan and scan targets and the withdrawn-SRAM
check. The DRC row keeps its 'tool:' reason, now with 644 markers, every one
in a pin-to-stripe gap of the SRAM abstract.

The table compares the top's sign-off figures with the last complete
sign-off, of the RTL before the lookup walk fix.

=====================================  ==================  ==================
Figure                                 top-signoff-10      top-signoff-12
                                       (a7908f2)           (448aaf0)
=====================================  ==================  ==================
Setup at SS                            +16.9 ps            +9.5 ps
Hold at FF                             +8.3 ps             +6.0 ps
Clock slew at TT (limit 60 ps)                             48.0 ps
Flat insertion, SS and FF              524.0, 333.1 ps     548.4, 351.4 ps
Flat skew, SS and FF                   60.1, 52.4 ps       69.4, 48.0 ps
Static IR drop, VDD and VSS            1.64 %, 1.62 %      1.64 %, 1.62 %
Cells at synthesis                     35,574              35,278
Cell area                              7,886.2 um2         8,045.9 um2
Cells after the ECO                    56,070              56,737
SLVT cells                             5                   119 (0.2 %)
Power                                  351.5 mW            352.4 mW
M4.S.2 markers (all in SRAM gaps)      628                 644
Lines and branches covered             96.94 %, 96.82 %    98.35 %, 98.71 %
Mutants, all and control               100 %, 80 %         100 %, 80 %
=====================================  ==================  ==================

5. Open
-------

- The top ends in SIGNOFF OPEN on DRC rule M4.S.2 alone, with its 'tool:'
  row, so the design is not signed off.
- The top's hold slack at FF (+6.0 ps) is under the layout flow's margin of
  10 ps. The ECO's hold repair left it there after the clock net splits,
  and sign-off and flat timing both meet it.
- The ECO works to port budgets 10 ps tighter than the constraints. The
  margin rests on the 7 ps seen in top-eco-1 alone. Which reference register
  the layout's timer took there was not read out. On the layout of 448aaf0
  it takes ``u_drain_out.g_row[6].row_q[31]`` (504 ps at SS) and sign-off
  takes ``u_table.g_tag[18].tag_q[31]``, so the reference moves with the
  layout, and the layout's timer reads ``dr_req_valid`` there at +33.7 ps.
- The top's layout depends on the routing stage's own result, which moved
  by 60 ps for a change of port budgets alone (top-route-18). A change
  before the ECO stage can therefore miss again.
- The control mutants 90, 105, 106 and 108 survive, as before.
