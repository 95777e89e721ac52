Top sign-off with the open items listed
=======================================

1. Run
------

The top's layout of commit 4904ed3 (the same as in its second run) was
signed off again at commit db19098, with ``--record``, after two changes to
the configuration: every miss of the second run was listed in
``signoff/pending`` with its figure, and the five reserved command bits
``wr_tuser[63:59]``, which the interface specification defines as zero and
the design never reads, were allowed under ``[[allow]]``.

2. Result
---------

The run ended in SIGNOFF FAIL on one item alone: the pending row
``hwb_top:record`` no longer had anything under it, because this run wrote
the top's figures to ``runs/signoff.csv``. Every other check passed or was
open on a listed item.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   OPEN  slack        34 of 42 items passed
   OPEN  clocks       11 of 16 items passed
   OPEN  electrical   12 of 13 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  drc          3 of 6 items passed
   FAIL  record       0 of 1 items passed
   SIGNOFF FAIL hwb_top (not signed off): 24 passed; failed: record;
   open: ir, drc, slack, clocks, electrical

The row was removed, and a run of ``--only bench,record`` then passed the
record check (4 of 4 items), so the same layout now reads SIGNOFF OPEN. The
full run was not repeated.

The table below compares the second and third runs.

============================  ================  ================
Figure                        top-signoff-2     top-signoff-3
============================  ================  ================
Verdict                       FAIL, 8 checks    FAIL on the row
Setup WNS, SS                 -152.7 ps         -152.7 ps
Hold WNS, FF                  -22.6 ps          -22.6 ps
Static IR drop                4.39 %            4.39 %
DRC markers judged            7,926             7,926
Mutants caught, all/control   not recorded      90 % / 80 %
Lines / branches covered      not recorded      96.9 % / 96.8 %
============================  ================  ================

3. Still open
-------------

The layout misses are unchanged, and their causes are given in the record
of the top's routing (section 6): one-cycle paths between units in the
west strip, hold at FF, the grid's M6 via pads, the IR drop at the FIFO
register files, and the M4 markers within the bank outlines.
