Clean build of eca6eab with sign-off 1.6d
=========================================

1. Build
--------

Commit eca6eab was cloned into an empty build folder and built with
``make signoff-build THREADS=8``. It differs from 1537912 only in the
testbench, README and run records, and both levels' DEF files came out
identical to those of signoff-6. The bank and then the top were signed off
with sign-off 1.6d, and the project's own checks were run on the same folder.

The run had two aims. The DRC row of the top that stands open with a 'tool:'
reason was tried again with the new sign-off version, and the bench's new
case for copies of one tag in every table entry was to catch mutant 9 of
the top, an inverted newest-copy term in table entry 14 (bank 1, slot 6).

2. Results
----------

The table below compares the two sign-offs of the top.

=========================  ========================  ========================
Figure                     top-signoff-6 (1537912)   top-signoff-7 (eca6eab)
=========================  ========================  ========================
Verdict                    OPEN (drc, tool row)      OPEN (drc, tool row)
Setup at SS, func          +16.9 ps                  +16.9 ps
Hold at FF                 +8.3 ps                   +8.3 ps
Static IR, VDD / VSS       1.64 % / 1.62 %           1.64 % / 1.62 %
DRC markers judged         628 in M4.S.2             628 in M4.S.2
Mutants caught, control    96.7 %, 80 %              100 %, 80 %
Lines, branches covered    96.9 %, 96.8 %            96.9 %, 96.8 %
=========================  ========================  ========================

Some lines of the top's report:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 1731 s
   OPEN  drc          3 of 4 items passed, 2303 s
           fail rule/M4.S.2: 628 of 'Min. horizontal spacing between M4 : 40nm'
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN hwb_top (not signed off): 29 passed; open: drc

The bank passed again with setup +121.6 ps, hold +12.7 ps at FF, IR 0.55 %
and mutants 86.7 % (75 % in control logic), ``SIGNOFF PASS hwb_bank: 29
passed``.

The own checks on the same folder:

.. code-block:: text

   SCAN SHIFT PASS hwb_bank: 4 chains shifted with their recorded lengths and inversion
   SCAN SHIFT PASS hwb_top: 22 chains shifted with their recorded lengths and inversion
   RESET X PASS hwb_top: every output and listed control register known after reset
   FLAT TIMING PASS hwb_bank: setup, hold, insertion and skew met in func and shift at SS and FF
   FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF
   SRAM GAPS PASS hwb_top: 628 M4.S.2 markers read, 628 inside pin-to-stripe gaps, 0 outside
   FLOORPLAN PASS: hwb_bank
   FLOORPLAN PASS: hwb_top
   WITHDRAWN PASS: build/hwb_top/6_eco.v

3. Open
-------

- ``drc``: the 628 M4.S.2 markers are the same as in signoff-6, so the
  'tool:' row in ``signoff/pending`` stays, and ``scripts/check_sram_gaps.py``
  still stands in for it. The deck ran on 267 of the die's 1,334 windows.
- Four control mutants of the top survive (90, 105, 106, 108), and nine of
  the bank's, five of them in the poison logic.
