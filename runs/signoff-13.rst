Clean build and sign-off of 6f06ce5 on a new machine
====================================================

1. Run
------

The build machine was replaced, with the same tool versions (tools/). The
build folder started empty, and ``make signoff THREADS=8`` ran in one piece
on 6f06ce5, which holds the layout inputs of 6213d14 and the testbench of
c0f6621. It took 89 minutes. All six steps passed (``6 passed, 0 failed``):
the bank gave SIGNOFF PASS (bank-signoff-15), and the top SIGNOFF OPEN on
the DRC row alone, with its record check passed (top-signoff-18).

2. Results
----------

Every figure equals that of the build of ac166dd on the earlier machine, as
the table below shows.

=============================  ==================  ==================
Figure                         ac166dd             6f06ce5, new machine
=============================  ==================  ==================
Bank verdict                   SIGNOFF PASS        SIGNOFF PASS
Top verdict                    OPEN, drc alone     OPEN, drc alone
Top routing stage, setup       +19.5 ps            +19.5 ps
Top ECO stage, setup and hold  +19.1, +10.2 ps     +19.1, +10.2 ps
Top setup, func SS             +23.3 ps            +23.3 ps
Top hold, func FF              +8.8 ps             +8.8 ps
Top M4.S.2 markers             640                 640
Top cell area                  8,065.7 um²         8,065.7 um²
Top mutants, all and control   100 %, 80 %         100 %, 80 %
Top lines and branches         98.3 %, 98.7 %      98.3 %, 98.7 %
RTL simulation, 12 runs        19.4 s              17.7 s
Bank setup SS, hold FF         +121.6, +12.7 ps    +121.6, +12.7 ps
=============================  ==================  ==================

The DRC row was tried again on the new machine and gave the same 640
markers of M4.S.2, at the same places. The same four control mutants survive
(90, 105, 106 and 108).

::

  OPEN  drc          3 of 4 items passed, 1044 s
          fail rule/M4.S.2: 640 of 'Min. horizontal spacing between M4 : 40nm'
  SRAM GAPS PASS hwb_top: 640 M4.S.2 markers read, 640 inside pin-to-stripe gaps, 0 outside
  SCAN SHIFT PASS hwb_top: 22 chains shifted with their recorded lengths and inversion
  RESET X PASS hwb_top: every output and listed control register known after reset
  FLAT TIMING PASS hwb_top: setup, hold, insertion and skew met in func and shift at SS and FF

3. Unchecked
------------

Nothing was changed in the design, the flow or the testbench, so this run
shows only that the build repeats on a new machine. The nine uncovered
branches and the top's hold at FF below the flow's margin of 10 ps stay as
before.
