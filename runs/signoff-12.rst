Clean build and sign-off of 6213d14
===================================

1. Runs
-------

The build folder of a clean clone of 6213d14 started empty, and ``make
signoff THREADS=8`` built both levels to GDS and views and signed off the
bank (bank-signoff-13). The step that signs off the top was stopped when it
had started, so that the top would be signed off with the testbench case of
cd36fdb, which changes the testbench alone. The clone was brought to
cd36fdb, and the top was signed off on the same build folder with
``--record`` (top-signoff-15), because its figures had moved. The project's
own checks then ran as ``make signoff-checks signoff-floorplan
signoff-withdrawn`` on the same folder. The layout pictures come from it
too.

2. Results
----------

The table below gives the sign-off figures against those of 448aaf0
(bank-signoff-12 and top-signoff-14).

=============================  ==================  ==================
Figure                         448aaf0             6213d14
=============================  ==================  ==================
Bank verdict                   SIGNOFF PASS        SIGNOFF PASS
Top verdict                    OPEN, drc alone     OPEN, drc alone
Top M4.S.2 markers             644                 640
Top setup, func SS             +9.5 ps             +23.3 ps
Top hold, func FF              +6.0 ps             +8.8 ps
Top IR drop, VDD and VSS       1.64 %, 1.62 %      1.64 %, 1.62 %
Top cell area                  8,045.9 um²         8,065.7 um²
Top cells at synthesis         35,278              35,380
Top mutants, all and control   100 %, 80 %         100 %, 80 %
Top lines and branches         98.3 %, 98.7 %      98.3 %, 98.7 %
RTL simulation, 12 runs        24.7 s              19.5 s
Bank setup SS, hold FF         +121.6, +12.7 ps    +121.6, +12.7 ps
=============================  ==================  ==================

The four control mutants that survive are the same as before (90, 105, 106
and 108). Every marker of the open DRC rule lies in a pin-to-stripe gap of
the SRAM abstract (``SRAM GAPS PASS hwb_top: 640 M4.S.2 markers read, 640
inside pin-to-stripe gaps, 0 outside``).

The own checks passed: scan shift of the 4 bank chains and the 22 top
chains, every output and listed control register known after reset, the
floorplan and scan targets of both levels, no withdrawn SRAM in the four
netlists, and flat timing of both levels in both modes at SS and FF.

::

  hwb_top  func  SS  PASS  setup     WNS     22.3 ps
  hwb_top  func  FF  PASS  hold      WNS      8.8 ps
  hwb_top  func  SS  PASS  insertion  538.2 ps at 11900 core_clk pins (limit 600)
  hwb_top  func  SS  PASS  skew        54.0 ps (limit 100)
  hwb_top  func  FF  PASS  insertion  349.6 ps
  hwb_top  func  FF  PASS  skew        33.8 ps

3. Unchecked
------------

The full ``make signoff`` was not run in one piece on cd36fdb. The top's
hold at FF (+8.8 ps) stays below the flow's repair margin of 10 ps, as it was
at 448aaf0.

4. One-piece run of ac166dd
---------------------------

A clean clone of ac166dd (the same layout inputs as 6213d14) ran ``make
signoff THREADS=8`` in a build folder that started empty, in one piece. All
six steps passed (``6 passed, 0 failed``): the bank gave SIGNOFF PASS
(bank-signoff-14), the top SIGNOFF OPEN on the DRC row alone with its record
check passed (top-signoff-16), and every own check passed. The routing and
ECO figures and the sign-off figures were the same as in the build of
6213d14. The top was then signed off once more on the same folder with the
testbench of c0f6621, which adds the flush walk sweeps (top-signoff-17): the
same verdict and figures, 98.3 % of lines and 98.7 % of branches, mutants
100 % and 80 % with the same four survivors, and 19.4 s of RTL simulation.
