Sign-off of both levels on one clean build
==========================================

1. Build
--------

Commit 257a366 was cloned into an empty build folder and built with
``make signoff-build THREADS=8``: both levels from RTL to GDS and their views.
Its steps were then run one by one as ``make signoff`` runs them:
``signoff run`` on the bank, on the top (with ``--record``), and the
project's own checks (``make signoff-checks signoff-floorplan
signoff-withdrawn``). A first pass of the same build, on commit aa2d949 with
the bank channels rounded down to 11.99 and 11.96 um, stopped in the top's
routing repair at about -670 ps and was not kept; the rounding was taken
back (commit 0ed6290). The bank ran twice, the second time after its IR
sources moved to the new landing rows of the top's grid; both runs passed.

2. Results
----------

The table below compares the top with its previous sign-off.

=========================  ========================  ========================
Figure                     top-signoff-3 (4904ed3)   top-signoff-4 (257a366)
=========================  ========================  ========================
Setup at SS, func          -152.7 ps, 577 endpoints  -26.3 ps, 46 endpoints
Setup TNS                  -32.48 ns                 -0.36 ns
Hold                       -22.6 ps (FF)             met
Static IR, VDD / VSS       3.91 % / 4.39 %           1.64 % / 1.62 %
DRC markers judged         7,926 in 3 rules          6,968 in 2 rules
Flat insertion, SS         644.6 ps                  582.7 ps
Flat skew, SS / FF         158.3 / 135.3 ps          125.4 / 90.7 ps
Channels                   12.04 / 12.01 um          12.04 / 12.01 um
=========================  ========================  ========================

The worst setup paths now run from the drain port's accept register
(``u_drain_out.request``) into the journal and the table, the one-cycle
handshake that top-place-8 describes. The table's own paths, which made up
most of the 577 endpoints before, meet. Three changes brought the gain: the
grid with strap rows for each bank and M6 and M7 straps in the strips
(commit 7fbbe63), which also took the IR drop under 2 %; setup repair that
may rebuild logic on placement wires and after the clock tree; and the
reset and FIFO changes of review case R16 in the netlist.

3. Open
-------

- ``slack``: setup at SS, above.
- ``crossings``: the core reset synchronizer feeds two copies of its second
  stage. The crossings of the FIFO pointer synchronizers, which this run
  also failed because the pointer clear gates them, pass once the clear is
  listed under ``gated_by`` (``signoff run --only crossings``, 7 of 8 items,
  commit dea7fc2).
- ``drc``: 6,918 markers of M4.W.3 and 50 of M4.S.2, all within the bank
  outlines. The bank's grid puts via arrays on the SRAM supply stripes,
  which leave 0.216 x 0.096 um M4 pads. The SRAM cells inside the bank's
  GDS are empty, and the check draws pins for the top's own macros only, so
  at the top the pads stand alone. The M4.S.2 markers are signal pins of
  the kit's ``fakeram_256x64`` abstract that stand 24 nm from a supply
  stripe on the same track. The deck ran on 267 of the die's 1,334 windows.
- Own checks: flat skew 125.4 ps at SS (func and shift), flat setup -26.3 ps
  at SS, channels 12.04 and 12.01 um.
- The run also failed on pending rows that had nothing left under them
  (hold, output setup, port buffers, IR, M6.W.2). They are removed.

A second run of the same layout with the new pending list and the
``gated_by`` entry (commit dea7fc2, ``--only
crossings,slack,clocks,electrical,ir``) gave crossings and slack OPEN on the
listed rows alone, and electrical, IR and clocks PASS. DRC was not run again.

4. Passed
---------

Lock, size (35,522 cells at synthesis), design, structure, placement,
grid, bench, macros, coverage (96.9 % of lines, 96.8 % of branches),
equivalence, parasitics, corners, gate-level simulation, mutants (93.3 %,
control 80 %), power, LVS, RTL, routing, constraints, exceptions, SDC,
levels and goals passed. Clock slew (58.6 ps against 60 ps) and port skew
passed, and hold was met at every corner (worst +2.4 ps at FF). IR drop is
1.64 % on VDD and 1.62 % on VSS against 2 %, worst at bank 3. The bank
passed every check in both of its runs (setup +93.3 ps, hold +0.6 ps at
FF, IR 0.41 % and 0.52 %). Scan shift passed on all 4 bank chains and 22
top chains, the four-state run after reset passed, the withdrawn-SRAM check
passed on all four netlists, and the bank met every flat-timing and
floorplan target. Flat timing of the top met hold (+23.2 ps at SS, +2.7 ps
at FF) and insertion (582.7 ps at SS, 379.7 ps at FF).
