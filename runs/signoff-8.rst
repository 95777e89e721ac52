Clean build of c4f8faf with the bank's poison cases
====================================================

1. Build
--------

Commit 4fa16f3 was cloned into an empty build folder on a new machine and
built with ``make signoff-build THREADS=8`` in about six minutes. Commit
c4f8faf was then pulled into the same folder. It changes only the testbench,
its register-file model and the documents, so make redid no stage. The bank
and then the top were signed off with sign-off 1.6d, and the project's own
checks were run on the same folder.

The run had two aims. The bench's ``errors`` run now sets ``+regfile_fault``,
with which the register-file model stores one marker word with bit 0
inverted. A sector that carries the marker passes the host CRC and fails the
bank's own check, so the bench can poison and clear every sector of every
slot from the ports and check ``rd_rsp_poison`` and the drain's poison bit
against the reference model. Nine of the bank's drawn mutants had survived
bank-signoff-7, five of them in the poison logic. The second aim was to try
the top's DRC row that stands open with a 'tool:' reason once more.

2. Results
----------

The table below compares the figures that the bench change could move with
those of signoff-7. Every other figure of both levels is unchanged.

=============================  ======================  ======================
Figure                         signoff-7 (eca6eab)     signoff-8 (c4f8faf)
=============================  ======================  ======================
Bank verdict                   PASS                    PASS
Bank mutants, all / control    86.7 % / 75 %           93.3 % / 90 %
Bank survivors                 11 20 21 26 96 99       11 21 96 102
                               102 103 106
Top verdict                    OPEN (drc, tool row)    OPEN (drc, tool row)
Top mutants, all / control     100 % / 80 %            100 % / 80 %
Top lines, branches covered    96.94 %, 96.82 %        96.94 %, 96.82 %
DRC markers judged at the top  628 in M4.S.2           628 in M4.S.2
=============================  ======================  ======================

Some lines of the two reports:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 392 s
   SIGNOFF PASS hwb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

   PASS  bench        16 of 16 items passed, 106 s
   PASS  gatesim      24 of 24 items passed, 831 s
   PASS  mutants      2 of 2 items passed, 1312 s
   OPEN  drc          3 of 4 items passed, 1388 s
           fail rule/M4.S.2: 628 of 'Min. horizontal spacing between M4 : 40nm'
   SIGNOFF OPEN hwb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The bank keeps setup +121.6 ps, hold +12.7 ps at FF and IR 0.42 % and
0.55 %. The top keeps setup +16.9 ps, hold +8.3 ps at FF and IR 1.64 % (VDD)
and 1.62 % (VSS). The bench figures are 256, 256 and 7 on RTL and on the
netlists of both levels.

The own checks on the same folder:

.. code-block:: text

   SCAN SHIFT PASS hwb_bank: 4 chains shifted with their recorded lengths and inversion
   SCAN SHIFT PASS hwb_top: 22 chains shifted with their recorded lengths and inversion
   RESET X PASS hwb_top: every output and listed control register known after reset
   FLAT TIMING PASS hwb_bank: setup, hold, insertion and skew met in func and shift at SS and FF
   FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF
   hwb_bank func  SS  PASS  insertion  201.9 ps at 1175 core_clk pins (limit 600)
   hwb_bank func  SS  PASS  skew        26.6 ps (limit 100)
   hwb_top  func  SS  PASS  insertion  524.0 ps at 11835 core_clk pins (limit 600)
   hwb_top  func  SS  PASS  skew        60.1 ps (limit 100)
   SRAM GAPS PASS hwb_top: 628 M4.S.2 markers read, 628 inside pin-to-stripe gaps, 0 outside
   FLOORPLAN PASS: hwb_bank
   FLOORPLAN PASS: hwb_top
   WITHDRAWN PASS: build/hwb_top/6_eco.v

3. Open
-------

- ``drc``: the same 628 M4.S.2 markers as in signoff-6 and signoff-7, so the
  'tool:' row in ``signoff/pending`` stays and ``scripts/check_sram_gaps.py``
  stands in for it. The deck ran on 267 of the die's 1,334 windows.
- Four of the bank's drawn mutants survive. Mutant 96 clears the written
  sector's pending bit in slot 0 whenever the write path is at that sector,
  not only at the end of a write into slot 0. A bench run of ``errors`` with
  this mutant put in printed the same log as the design, line for line. A
  check that each sector of an early page's fourth unit leaves the drain at
  least 32 cycles after its last host beat was tried as well and passed on
  both, so it was not kept. Mutants 11 and 21 (the lookup's busy flag held
  low, the lookup output clock gate held open) and 102 (the drain command
  ready not dropped after a command is taken) have no case at the ports that
  tells them from the design.
- The top's four control survivors (90, 105, 106, 108) are those of
  signoff-7.
