Clean build and sign-off of 61f4ac1
===================================

1. Run
------

Commit 61f4ac1 changes the testbench's core reset run and the reference
model's count of losable packets (``runs/bench-seeds-4.rst``), and nothing
that the layout reads. ``make signoff THREADS=8`` ran on a fresh clone of it
beside the locked limits, with an empty build folder and sign-off 1.6d
installed, on the build machine of ``runs/signoff-17.rst``. The landing
checks of the same commit and a set of direct bench runs were running on the
machine at the same time. It took 46 minutes and passed all six steps
(bank-signoff-34 SIGNOFF PASS, top-signoff-37 SIGNOFF OPEN on the DRC row
alone). The landing checks passed 8 of 8.

2. Results
----------

The final DEF files of both levels have the digests of the build of 2aef871
(``runs/signoff-17.rst``), and every figure of sign-off's reports equals
that build's but the simulation time, as the table below gives.

=============================  ==================  ==================
Figure                         2aef871             61f4ac1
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
Top RTL simulation, 12 runs    22.4 s              27.5 s
Bank RTL simulation            20.6 s              23.4 s
Bench figures, in, out, lat.   256, 256, 7         256, 256, 7
Bank setup SS, hold FF         +121.6, +12.7 ps    +121.6, +12.7 ps
Bank IR drop                   0.55 %              0.55 %
=============================  ==================  ==================

The simulation times rose with the other work on the machine. Some lines of
the build:

.. code-block:: text

   SIGNOFF PASS hwb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
           fail rule/M4.S.2: 640 of 'Min. horizontal spacing between M4 : 40nm' at (114.14, 149.05) in hwb_top, ...
   SIGNOFF OPEN hwb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF
   SRAM GAPS PASS hwb_top: 640 M4.S.2 markers read, 640 inside pin-to-stripe gaps, 0 outside (35 gaps in fakeram_256x64, 4 banks of 16 SRAMs)
   6 passed, 0 failed

3. Unchecked
------------

The notes of sign-off are those listed in ``runs/signoff-15.rst``. The same
four control mutants survive (90, 105, 106 and 108), and six branches stay
uncovered.
