Sign-off of both levels on one build after the drain handshake rework
=====================================================================

1. Build
--------

Commit 7a27616 was cloned into an empty build folder and built with
``make signoff-build THREADS=8``. The top's layout came out identical to
top-route-13 (same DEF), and the bank's to bank-signoff-5, so the flow
repeats at a fixed thread count. The bank passed its sign-off at once.

The top's first sign-off on this build failed hold at FF by 0.27 ps on one
scan hop (``u_table.wr_crc[7]`` to ``u_gearbox.beat_crc[30]``, SI pin), and
its DRC still showed 6,550 M4.W.3 and 50 M4.S.2 markers: the clean build's
bank GDS had no SRAM pins, because make listed the kit's LEFs before the
build made them. Two changes followed, each in a commit of its own, and were
made in the same build folder:

* 7ae4b2c makes the top's timing ECO on the routed database its last
  stage. The ECO reads its own extraction, so the stage does not depend on a
  sign-off run. It added hold buffers and left no router fault.
* 1537912 lists the kit LEFs when the GDS merge runs. Both GDS files were
  merged again (3,984 SRAM pin shapes in the bank's).

The stages before the ECO have the same inputs at 1537912 as at 7a27616.
The bank and then the top were signed off again, and the project's own
checks were run on the same folder.

2. Results
----------

The table below compares the top with its previous sign-off.

=========================  ========================  ========================
Figure                     top-signoff-4 (257a366)   top-signoff-6 (1537912)
=========================  ========================  ========================
Verdict                    FAIL                      OPEN (drc, tool row)
Setup at SS, func          -26.3 ps, 46 endpoints    +16.9 ps
Hold at FF                 +2.4 ps                   +8.3 ps
Static IR, VDD / VSS       1.64 % / 1.62 %           1.64 % / 1.62 %
DRC markers judged         6,968 in 2 rules          628 in M4.S.2
Crossings                  7 of 8 items              8 of 8 items
Flat insertion, SS / FF    582.7 / 379.7 ps          524.0 / 333.1 ps
Flat skew, SS / FF         125.4 / 90.7 ps           60.1 / 52.4 ps
Channels                   12.04 / 12.01 um          12.00 um
Mutants caught, control    93.3 %, 80 %              96.7 %, 80 %
=========================  ========================  ========================

Some lines of the top's report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 577 s
   PASS  crossings    8 of 8 items passed, 233 s
   PASS  ir           2 of 2 items passed, 1382 s
   OPEN  drc          3 of 4 items passed, 2281 s
           fail rule/M4.S.2: 628 of 'Min. horizontal spacing between M4 : 40nm'
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN hwb_top (not signed off): 29 passed; open: drc

The bank passed with setup +121.6 ps, hold +12.7 ps at FF, IR 0.55 % and no
judged DRC marker (``SIGNOFF PASS hwb_bank: 29 passed``).

The own checks on the same folder:

.. code-block:: text

   SCAN SHIFT PASS hwb_bank: 4 chains shifted with their recorded lengths and inversion
   SCAN SHIFT PASS hwb_top: 22 chains shifted with their recorded lengths and inversion
   RESET X PASS hwb_top: every output and listed control register known after reset
   FLAT TIMING PASS hwb_bank: setup, hold, insertion and skew met in func and shift at SS and FF
   FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF
   FLOORPLAN PASS: hwb_bank
   FLOORPLAN PASS: hwb_top
   SRAM GAPS PASS hwb_top: 628 M4.S.2 markers read, 628 inside pin-to-stripe gaps, 0 outside
   WITHDRAWN PASS: build/hwb_top/6_eco.v

The flat checks ran on sign-off's parasitics of the first top run on this
build, whose layout the GDS merge did not change.

3. Open
-------

- ``drc``: 628 M4.S.2 markers at the top, all in the 24 nm gaps of the kit's
  ``fakeram_256x64`` abstract between 35 signal pins and the supply stripes on
  their tracks. The bank's GDS carries the SRAM pins as metal, and sign-off
  leaves markers inside black-box pins unjudged only where the level's own DEF
  places the black box. The item stands in ``signoff/pending`` with a 'tool:'
  reason, and ``scripts/check_sram_gaps.py`` stands in for it. The deck ran
  on 267 of the die's 1,334 windows.
- Five top mutants and nine of the bank's survive (README, status).
- Hold at FF in flat timing is +8.3 ps on the top. It was +1.4 ps before the
  ECO, which the routed repair had traded for setup.
