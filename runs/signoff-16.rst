Clean build and sign-off of 50841e2
===================================

1. Run
------

Commit 50841e2 changes the testbench's handling of a packet that ends in a
reset of both domains (``runs/bench-seeds-3.rst``) and nothing that the
layout reads. ``make signoff THREADS=8`` ran on a fresh clone of it beside
the locked limits, with an empty build folder and sign-off 1.6d installed.
It took 42 minutes and passed all six steps (bank-signoff-32 SIGNOFF PASS,
top-signoff-35 SIGNOFF OPEN on the DRC row alone).

2. Results
----------

The final DEF of both levels equals that of the build of 1dfa2c2
(``runs/signoff-15.rst``) byte for byte. The table below compares the two
builds. Only the simulation time moved.

=============================  ==================  ==================
Figure                         1dfa2c2             50841e2
=============================  ==================  ==================
Lock check                     pass, both levels   pass, both levels
Bank verdict                   SIGNOFF PASS        SIGNOFF PASS
Top verdict                    OPEN, drc alone     OPEN, drc alone
Top setup, func SS             +23.3 ps            +23.3 ps
Top hold, func FF              +8.8 ps             +8.8 ps
Top IR drop                    1.64 %              1.64 %
Top M4.S.2 markers             640                 640
Top mutants, all and control   100 %, 80 %         100 %, 80 %
Top lines and branches         99.0 %, 99.1 %      99.0 %, 99.1 %
Top RTL simulation, 12 runs    21.6 s              20.8 s
Bench figures, in, out, lat.   256, 256, 7         256, 256, 7
Bank setup SS, hold FF         +121.6, +12.7 ps    +121.6, +12.7 ps
Bank IR drop                   0.55 %              0.55 %
=============================  ==================  ==================

Some lines of the build of 50841e2:

.. code-block:: text

   SIGNOFF PASS hwb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
           fail rule/M4.S.2: 640 of 'Min. horizontal spacing between M4 : 40nm' at (114.14, 149.05) in hwb_top, ...
   SIGNOFF OPEN hwb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF
   SRAM GAPS PASS hwb_top: 640 M4.S.2 markers read, 640 inside pin-to-stripe gaps, 0 outside
   6 passed, 0 failed

3. Unchecked
------------

The notes of sign-off are those listed in ``runs/signoff-15.rst``. The same
four control mutants survive (90, 105, 106 and 108), and six branches stay
uncovered.
