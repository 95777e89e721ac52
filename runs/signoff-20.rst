Clean build and sign-off of 363bc25
===================================

1. Run
------

Commit 363bc25 holds the open-page fix of the sequencer (367caaa), the ECO's
10 ps setup margin (9c06467), the open-page cases at the end of the
``remap_age`` bench run and the figures recorded from top-signoff-40
(``runs/signoff-19.rst``). ``make signoff THREADS=8`` ran on a fresh clone of
it beside the locked limits, with an empty build folder and sign-off 1.6d
installed. The landing checks of the same commit ran on the machine at the
same time and passed 8 of 8. The build took 60 minutes and passed all six
steps (bank-signoff-37 SIGNOFF PASS, top-signoff-41 SIGNOFF OPEN on the DRC
row alone).

The bank's final DEF has the digest of the earlier builds (69211c279a113c50,
first 16 hex digits of SHA-256), and the top's ECO DEF equals that of
top-signoff-40 (129782ad3ca70562).

2. Results
----------

The table below gives the figures against the build of 61f4ac1
(``runs/signoff-18.rst``).

=============================  ==================  ==================
Figure                         61f4ac1             363bc25
=============================  ==================  ==================
Bank verdict                   SIGNOFF PASS        SIGNOFF PASS
Top verdict                    OPEN, drc alone     OPEN, drc alone
Top cells at synthesis         35,380              35,881
Top setup, func SS             +23.3 ps            +15.7 ps
Top hold, func FF              +8.8 ps             +4.8 ps
Top flat insertion, skew, SS   538.2, 54.0 ps      553.7, 86.3 ps
Top flat insertion, skew, FF   349.6, 33.8 ps      347.7, 66.7 ps
Top clock pin slew, TT         47.3 ps             48.4 ps
Top IR drop, VDD and VSS       1.64 %, 1.62 %      1.64 %, 1.62 %
Top M4.S.2 markers             640                 632
Top SLVT cells                 160 of 56,973       284 of 54,885
Top mutants, all and control   100 %, 80 %         100 %, 80 %
Top lines and branches         99.0 %, 99.1 %      99.0 %, 99.1 %
Bench figures, in, out, lat.   256, 256, 7         256, 256, 7
Bank setup SS, hold FF         +121.6, +12.7 ps    +121.6, +12.7 ps
=============================  ==================  ==================

Some lines of the build:

.. code-block:: text

   SIGNOFF PASS hwb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
           fail rule/M4.S.2: 632 of 'Min. horizontal spacing between M4 : 40nm' at (222.58, 149.05) in hwb_top, ...
   SIGNOFF OPEN hwb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   hwb_top  func  SS  PASS  setup     WNS     15.7 ps  TNS       0.0 ps
   hwb_top  func  SS  PASS  skew        86.3 ps (limit 100), earliest 467.4 ps at u_table.g_tag[14].tag_q[21]$_SDFF_PP0_/CLK
   FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF
   SRAM GAPS PASS hwb_top: 632 M4.S.2 markers read, 632 inside pin-to-stripe gaps, 0 outside (35 gaps in fakeram_256x64, 4 banks of 16 SRAMs)
   6 passed, 0 failed

The flat skew at SS rose from 54.0 to 86.3 ps, against a limit of 100 ps.
The earliest pin is a register of hazard table entry 14, and the cause of
the rise was not studied.

3. Unchecked
------------

The notes of sign-off are those listed in ``runs/signoff-15.rst``. The same
four control mutants survive (90, 105, 106 and 108), and the same six
branches stay uncovered. Mutant 105 removes the remap term from a unit's
join. After the fix a remap still clears the stream's open flag in the cycle
that marks its page remapped, because no page of that stream can be created
in that cycle, so the argument of the README for it stands, by reasoning.
