DRC on a second round of window draws
=====================================

1. Run
------

The DRC check alone ran again on the layouts of the project folder's clean
build of fd3e353, whose final DEF equals that of the build of 1dfa2c2
(``runs/signoff-15.rst``) byte for byte, with further draws of windows:
seeds 10 to 13 at the bank (bank-drc-28 to bank-drc-31) and 9 to 12 at the
top (top-drc-31 to top-drc-34). The SRAM gap check ran on the markers of
each top draw.

2. Results
----------

Every bank draw passed. Every top draw found markers of M4.S.2 alone beyond
the rules that stock blocks break, each inside a pin-to-stripe gap of the kit
SRAM abstract, as in the first round (``runs/drc-draws-1.rst``). The table
below gives each draw.

===========  =====  ====  ===========  ==============  ===========
Run          Level  Seed  Windows      M4.S.2 markers  SRAM gaps
===========  =====  ====  ===========  ==============  ===========
bank-drc-28  bank   10    50 of 247    0
bank-drc-29  bank   11    50 of 247    0
bank-drc-30  bank   12    50 of 247    0
bank-drc-31  bank   13    50 of 247    0
top-drc-31   top    9     267 of 1334  426             426 of 426
top-drc-32   top    10    267 of 1334  510             510 of 510
top-drc-33   top    11    267 of 1334  512             512 of 512
top-drc-34   top    12    267 of 1334  532             532 of 532
===========  =====  ====  ===========  ==============  ===========

Some lines of the reports:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 618 s
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 426 of 'Min. horizontal spacing between M4 : 40nm'
   SRAM GAPS PASS hwb_top: 426 M4.S.2 markers read, 426 inside pin-to-stripe gaps, 0 outside (35 gaps in fakeram_256x64, 4 banks of 16 SRAMs)

The same count of distinct windows as in the first round, made for this
record and not kept, gave 170 of the bank's 247 windows in its fourteen
draws and 958 of the top's 1,334 in its thirteen. Each new draw added far
fewer windows than a uniform draw would, so the draws favour some windows,
and more of them would add little.

3. Unchecked
------------

About 31 % of the bank (77 windows) and 28 % of the top (376 windows) have
not been through the deck. The draws do not change the verdicts, and the
'tool:' row of the top stays as it is.
