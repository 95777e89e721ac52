Clean build and sign-off of 1dfa2c2 beside the locked limits
=============================================================

1. Run
------

``make signoff THREADS=8`` ran on a fresh clone of 1dfa2c2 with an empty
build folder. The clone stood beside the locked copy of the limits, so the
lock check ran in the same build as every other check, which the clone of
``runs/signoff-14.rst`` could not do. Sign-off 1.6d was installed, the same
version as before, and the DRC row of the top was tried again. Commit
1dfa2c2 differs from 4870862 only in run records. The build took 50
minutes and passed all six steps (bank-signoff-27 SIGNOFF PASS,
top-signoff-30 SIGNOFF OPEN on the DRC row alone).

2. Results
----------

The final DEF of both levels equals that of the build of fd3e353 in the
project folder byte for byte, and every figure of sign-off equals that of the
build of 4870862. The table below compares the two clean builds.

=============================  ==================  ==================
Figure                         4870862             1dfa2c2
=============================  ==================  ==================
Lock check                     not applicable      pass, both levels
Bank verdict                   SIGNOFF PASS        SIGNOFF PASS
Top verdict                    OPEN, drc alone     OPEN, drc alone
Top setup, func SS             +23.3 ps            +23.3 ps
Top hold, func FF              +8.8 ps             +8.8 ps
Top IR drop                    1.64 %              1.64 %
Top M4.S.2 markers             640                 640
Top cell area                  8,065.7 um²         8,065.7 um²
Top mutants, all and control   100 %, 80 %         100 %, 80 %
Top lines and branches         99.0 %, 99.1 %      99.0 %, 99.1 %
Top RTL simulation, 12 runs    18.6 s              21.6 s
Bank setup SS, hold FF         +121.6, +12.7 ps    +121.6, +12.7 ps
Bank IR drop                   0.55 %              0.55 %
=============================  ==================  ==================

Some lines of the build of 1dfa2c2:

.. code-block:: text

   SIGNOFF PASS hwb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   OPEN  drc          3 of 4 items passed, 1379 s
           fail rule/M4.S.2: 640 of 'Min. horizontal spacing between M4 : 40nm' at (114.14, 149.05) in hwb_top, ...
   SIGNOFF OPEN hwb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   hwb_top  func  SS  PASS  insertion  538.2 ps at 11900 core_clk pins (limit 600)
   hwb_top  func  SS  PASS  skew        54.0 ps (limit 100)
   SRAM GAPS PASS hwb_top: 640 M4.S.2 markers read, 640 inside pin-to-stripe gaps, 0 outside
   6 passed, 0 failed

3. What sign-off left out
-------------------------

The notes of both runs say what sign-off estimated or did not check. They
are the same as in the earlier clean builds, and the README lists them. The
timing views of the SRAMs are typical only, so paths that touch them are
estimates. The worst setup paths of both levels and the top's worst hold
paths touch no SRAM. The bank's worst hold path at FF (+12.7 ps) ends at an
SRAM data pin and is an estimate. Power and IR drop count each SRAM at the
power that the limits give, and are estimates. The equivalence of RTL and
netlist rests on 20,000 random cycles, not on a proof, for 96 of the bank's
4,931 compare points (the drain CRC state) and 102 of the top's 28,169 (the
write FIFO's CRC check terms).

4. Unchecked
------------

The DRC deck ran on the default draw of windows, 50 of the bank's 247 and
267 of the top's 1,334. The same four control mutants survive (90, 105, 106
and 108), and six branches stay uncovered (``runs/bench-coverage-1.rst``).
