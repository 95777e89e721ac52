Clean build of 85278bd and the bank's own testbench
===================================================

1. Build
--------

Commit 85278bd was cloned into an empty build folder and built and signed
off with ``make signoff THREADS=8``. Every step ran: the layouts and views of
both levels, ``signoff run`` on the bank and then the top, and the project's
own checks. The bank passed and the top ended in SIGNOFF OPEN on the DRC row
that stands with a 'tool:' reason, with every figure equal to signoff-8.

Commit 5962b04 was then pulled into the same folder. It adds section 3.5 of
the specification (the bank's port rules), the bank's own testbench
``tb/hwb_bank_tb.sv`` and an ``[[extra_bench]]`` entry in the bank's sign-off
configuration, so make redid no stage. The top was signed off again on that
folder (top-signoff-9). The bank's testbench then gained directed cases for
control messages at a sector end and during a write, and the bank was signed
off at commit 3071951 (bank-signoff-9).

2. Bank testbench
-----------------

The top-level bench left four of the bank's drawn mutants alive (11, 21, 96
and 102), because the top never drives the bank in the ways that tell them
from the design. The bank's port rules were written into the specification
from probe runs of the bank's RTL, and the bank's testbench was written from
that text alone. It checks every drain and lookup beat against a model of
each slot, the first-beat latencies of four and five cycles, the six-cycle
wait after a pending sector's end, both holds, the drain queue of two
commands, the lookup busy and ready windows, the held outputs between beats,
and reset in traffic.

Its reset run failed first:

.. code-block:: text

   ERROR cycle 7200 cycle 1 of reset: dc_ready 1 lk_ready 0 do_valid 1 lo_valid 0 lo_busy 0
   ERROR cycle 9307 cycle 1 of reset: dc_ready 1 lk_ready 1 do_valid 0 lo_valid 0 lo_busy 0

The specification had put the bank's outputs at their reset values in the
first cycle after ``core_rst_n`` is seen low. The bank registers the reset
once, so they reach them a cycle later. The text was corrected and the run
passes. The top is not affected, because the registers that drive the bank's
inputs take the same reset net and are cleared at the edge at which the bank
first sees it low. That was read from the RTL, not shown by a run. Random seeds 3 and 4, outside the sign-off set, then failed on two
races in the testbench's stimulus (a final pass that read the model's flags
at the edge that changed them, and a control message that did not count a
write starting at the same edge). Both were fixed in the testbench, and
seeds 1 to 30 of the random run and 1 to 8 of the reset run passed in direct
runs of the simulator. The directed cases added last did not change the
random stimulus, and seeds 1 to 10 and 1 to 4 passed again with them.

Those cases found one more outcome that the specification had left implicit.
The poison verdict lands one edge after its sector end, so an open or free
taken at the sector end's own edge is followed by it, and the sector is left
poisoned and not written. The text now says so, and that the top never opens
or frees a slot while one of its sectors is being written.

The table below compares the bank's figures that the testbench moves.

===================================  ===================  ===================
Figure                               bank-signoff-8       bank-signoff-9
===================================  ===================  ===================
Mutants, all                         93.3 %               100 %
Mutants, control                     90 %                 100 %
Survivors                            11 21 96 102         none
Top-level bench alone, all/control   93.3 % / 90 %        93.3 % / 90 %
Lines and branches covered           100 % / 100 %        100 % / 100 %
===================================  ===================  ===================

Sign-off counts an extra bench for coverage and mutants, not at a release,
where the top-level bench alone binds. The report's lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 483 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS hwb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

3. Top
------

The top's figures equal those of signoff-8: setup +16.9 ps at SS, hold
+8.3 ps at FF, IR 1.64 % (VDD) and 1.62 % (VSS), mutants 100 % and 80 % in
control logic, 96.9 % of lines and 96.8 % of branches, and the bench figures
256, 256 and 7 on RTL and netlists. Some lines of its report:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 107 s
   PASS  gatesim      24 of 24 items passed, 770 s
   PASS  mutants      2 of 2 items passed, 1208 s
   OPEN  drc          3 of 4 items passed, 1318 s
           fail rule/M4.S.2: 628 of 'Min. horizontal spacing between M4 : 40nm'
           note: the deck ran on 267 of the die's 1334 windows; --seed draws others
   SIGNOFF OPEN hwb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The own checks of the ``make signoff`` run at 85278bd passed on the same
layouts:

.. code-block:: text

   SCAN SHIFT PASS hwb_bank: 4 chains shifted with their recorded lengths and inversion
   SCAN SHIFT PASS hwb_top: 22 chains shifted with their recorded lengths and inversion
   RESET X PASS hwb_top: every output and listed control register known after reset
   FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF
   SRAM GAPS PASS hwb_top: 628 M4.S.2 markers read, 628 inside pin-to-stripe gaps, 0 outside
   WITHDRAWN PASS: build/hwb_top/6_eco.v

4. Open
-------

- ``drc`` at the top: the same 628 M4.S.2 markers as in signoff-6 to
  signoff-8, so the 'tool:' row in ``signoff/pending`` stays and
  ``scripts/check_sram_gaps.py`` stands in for it.
- The top's control survivors 90, 105, 106 and 108 remain. Mutant 106 is
  the bank's mutant 102 in bank 2, which the bank's testbench catches, but
  the top's draw counts only the top-level bench.
- In the bank's testbench only an open or a free tells the two orders of a
  message and a poison update apart, lookups are taken only on written
  sectors, and no read is taken between a message that clears a sector and
  the end of its write, whose outcome the specification leaves undefined.
- The own checks were not run again after 85278bd. None of them reads the
  files changed since.
