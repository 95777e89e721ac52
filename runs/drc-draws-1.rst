DRC on other window draws of both levels
========================================

1. Run
------

Sign-off checks a sample of each die's 10 um windows: 50 of the bank's 247
and 267 of the top's 1,334. Until now only the default draw had been run, so
most of each die had never been through the deck. The DRC check alone was
run again on the layouts of the clean build of fd3e353 (bank-signoff-16 and
top-signoff-19) with other draws, ``signoff run ... --only drc --seed N``,
seeds 1 to 9 at the bank (bank-drc-17 to bank-drc-22 and bank-drc-24 to
bank-drc-26) and 1 to 8 at the top (top-drc-20 to top-drc-24 and top-drc-27
to top-drc-29). The final DEF of each level equals that of the build of
4870862 byte for byte. The SRAM gap check ran on the markers of each top
draw.

2. Results
----------

Every bank draw passed. Every top draw found markers of M4.S.2 alone beyond
the rules that stock blocks break, and every one of them lies in a
pin-to-stripe gap of the kit SRAM abstract, as in the default draw. The
table below gives each draw.

===============  =====  =======  ===========  =================  ==========
Run              Level  Seed     Windows      M4.S.2 markers     SRAM gaps
===============  =====  =======  ===========  =================  ==========
bank-signoff-16  bank   default  50 of 247    0
bank-drc-17      bank   1        50 of 247    0
bank-drc-18      bank   2        50 of 247    0
bank-drc-19      bank   3        50 of 247    0
bank-drc-20      bank   4        50 of 247    0
bank-drc-21      bank   5        50 of 247    0
bank-drc-22      bank   6        50 of 247    0
bank-drc-24      bank   7        50 of 247    0
bank-drc-25      bank   8        50 of 247    0
bank-drc-26      bank   9        50 of 247    0
top-signoff-19   top    default  267 of 1334  640                640 of 640
top-drc-20       top    1        267 of 1334  556                556 of 556
top-drc-21       top    2        267 of 1334  448                448 of 448
top-drc-22       top    3        267 of 1334  566                566 of 566
top-drc-23       top    4        267 of 1334  610                610 of 610
top-drc-24       top    5        267 of 1334  552                552 of 552
top-drc-27       top    6        267 of 1334  574                574 of 574
top-drc-28       top    7        267 of 1334  598                598 of 598
top-drc-29       top    8        267 of 1334  448                448 of 448
===============  =====  =======  ===========  =================  ==========

Some lines of the reports:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 678 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   OPEN  drc          3 of 4 items passed, 1804 s
           fail rule/M4.S.2: 610 of 'Min. horizontal spacing between M4 : 40nm'
   SRAM GAPS PASS hwb_top: 610 M4.S.2 markers read, 610 inside pin-to-stripe gaps, 0 outside (35 gaps in fakeram_256x64, 4 banks of 16 SRAMs)

The draws overlap. A count of distinct windows by the position of the shapes
in each window's GDS, made for this record and not kept, gave 152 of the
bank's 247 windows in its ten draws and 839 of the top's 1,334 in its nine.

3. Unchecked
------------

About 38 % of each die is still unchecked by the deck: 95 windows of the
bank and about 495 of the top. The draws do not change the verdicts, and
the 'tool:' row of the top stays as it is.

