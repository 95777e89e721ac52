Clean build and sign-off of 4870862
===================================

1. Run
------

The build machine was replaced again, with the same tool versions (tools/).
Two clean builds ran on it. ``make signoff THREADS=8`` of fd3e353 in the
project folder, with an empty build folder, took 56 minutes and passed all
six steps (bank-signoff-16 SIGNOFF PASS, top-signoff-19 SIGNOFF OPEN on the
DRC row alone). Its layouts served the window draws of
``runs/drc-draws-1.rst``. The same command then ran on a fresh clone of
4870862, which adds the power-fail sweeps of ``runs/bench-coverage-1.rst``
to the testbench and changes nothing else that the build reads. It took 48
minutes and passed all six steps (bank-signoff-23 and top-signoff-26).

2. Results
----------

The table below compares the two builds. The layouts are the same: the
top's final DEF of both builds is identical byte for byte.

=============================  ==================  ==================
Figure                         fd3e353             4870862
=============================  ==================  ==================
Bank verdict                   SIGNOFF PASS        SIGNOFF PASS
Top verdict                    OPEN, drc alone     OPEN, drc alone
Top setup, func SS             +23.3 ps            +23.3 ps
Top hold, func FF              +8.8 ps             +8.8 ps
Top IR drop                    1.64 %              1.64 %
Top M4.S.2 markers             640                 640
Top cell area                  8,065.7 um²         8,065.7 um²
Top mutants, all and control   100 %, 80 %         100 %, 80 %
Top lines and branches         98.3 %, 98.7 %      99.0 %, 99.1 %
Top RTL simulation, 12 runs    not read            18.6 s
Bank setup SS, hold FF         +121.6, +12.7 ps    +121.6, +12.7 ps
Bank IR drop                   0.55 %              0.55 %
=============================  ==================  ==================

Some lines of the build of 4870862:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 667 s
   OPEN  drc          3 of 4 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 1205 s
   SIGNOFF OPEN hwb_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   SRAM GAPS PASS hwb_top: 640 M4.S.2 markers read, 640 inside pin-to-stripe gaps, 0 outside
   FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF
   6 passed, 0 failed

3. Unchecked
------------

The clone has no locked copy of the limits beside it, so the lock check was
not applicable in bank-signoff-23 and top-signoff-26. It passed at 4870862
in the project folder (top-bench-25) and in the build of fd3e353. The same
four control mutants survive (90, 105, 106 and 108), and six branches stay
uncovered (``runs/bench-coverage-1.rst``).
