Clean build and sign-off of 2aef871 on a new build machine
==========================================================

1. Run
------

Commit 2aef871 adds run records to the design of 50841e2 and changes
nothing that the build reads. ``make signoff THREADS=8`` ran on a fresh
clone of it beside the locked limits, with an empty build folder, on a build
machine that had not run the design before, with sign-off 1.6d installed. It
took 51 minutes and passed all six steps (bank-signoff-33 SIGNOFF PASS,
top-signoff-36 SIGNOFF OPEN on the DRC row alone). The landing checks of the
same commit passed 8 of 8 on that machine in 15 minutes.

2. Results
----------

Every figure of sign-off's reports equals that of the build of 50841e2
(``runs/signoff-16.rst``), wire lengths included, but the simulation time.
The table below compares the two builds.

=============================  ==================  ==================
Figure                         50841e2             2aef871
=============================  ==================  ==================
Lock check                     pass, both levels   pass, both levels
Bank verdict                   SIGNOFF PASS        SIGNOFF PASS
Top verdict                    OPEN, drc alone     OPEN, drc alone
Top setup, func SS             +23.3 ps            +23.3 ps
Top hold, func FF              +8.8 ps             +8.8 ps
Top IR drop                    1.64 %              1.64 %
Top M4.S.2 markers             640                 640
Top wire length                875,936 um          875,936 um
Top mutants, all and control   100 %, 80 %         100 %, 80 %
Top lines and branches         99.0 %, 99.1 %      99.0 %, 99.1 %
Top RTL simulation, 12 runs    20.8 s              22.4 s
Bench figures, in, out, lat.   256, 256, 7         256, 256, 7
Bank setup SS, hold FF         +121.6, +12.7 ps    +121.6, +12.7 ps
Bank IR drop                   0.55 %              0.55 %
=============================  ==================  ==================

The builds of earlier sessions kept no digest of their DEF files, so this
one is compared by its figures alone. For later builds the SHA-256 digests
of the final DEF files begin as follows.

========================  ==================
File                      SHA-256, first 16
========================  ==================
hwb_bank 6_final.def      69211c279a113c50
hwb_top 6_eco.def         3c13cc95fe5dd683
hwb_top 6_final.def       e8c2783d5a4c0cf9
========================  ==================

Some lines of the build:

.. code-block:: text

   SIGNOFF PASS hwb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
           fail rule/M4.S.2: 640 of 'Min. horizontal spacing between M4 : 40nm' at (114.14, 149.05) in hwb_top, ...
   SIGNOFF OPEN hwb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF
   SRAM GAPS PASS hwb_top: 640 M4.S.2 markers read, 640 inside pin-to-stripe gaps, 0 outside (35 gaps in fakeram_256x64, 4 banks of 16 SRAMs)
   6 passed, 0 failed

3. Unchecked
------------

The 'tool:' row was tried again in top-signoff-36 with the same result. The
notes of sign-off are those listed in ``runs/signoff-15.rst``. The same four
control mutants survive (90, 105, 106 and 108), and six branches stay
uncovered.
