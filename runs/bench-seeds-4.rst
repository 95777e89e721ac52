Testbench runs at other seeds and clocks, fourth round
======================================================

1. Runs
-------

The bench and design of 2aef871 were built in Verilator (``--binary
--timing -O2 --assert``, the kit's clock gate model ahead of the SRAM models
and the files of the design list) and run directly, one run per seed and
clock setting, five at a time. A run passed when it exited normally, printed
``BENCH PASS`` and printed no ``BENCH FAIL``, simulator error or failed
assertion. A run that timed out would have failed. The runner and its lists
were made for this record and not kept. The table below gives the runs.

======================================================  ========  ======  ======
Runs of the bench of 2aef871                            Seeds     Runs    Passed
======================================================  ========  ======  ======
the 11 tests of the 12 runs, specified clocks           441-560   1320    1320
7 tests (resets, power fail, random, merge_lookup,      561-760   1400    1400
forced, journal), specified clocks
core_reset, host_reset, power_fail, host 2.5, 3.3,      281-400   1440    1412
4.1 and 6.0 ns
core_reset, host_reset, power_fail, merge_lookup,       111-190   960     960
core 0.95, 1.5 and 2.5 ns, host at twice the period
======================================================  ========  ======  ======

All 28 failures were ``core_reset`` at ``host_clk`` 6.0 ns. Every run at
2.5, 3.3 and 4.1 ns passed, and so did ``host_reset`` and ``power_fail`` at
6.0 ns.

2. Core reset at a slow host clock, two faults of the bench
-----------------------------------------------------------

In 27 of the 28 runs the bench found nothing to look up:

.. code-block:: text

   ERROR  cycle 10710  no lookup response to reset into: no tag of the lookup pool holds a buffered sector
   BENCH FAIL  1 errors

This is the miss that the second round listed (``runs/bench-seeds-2.rst``,
section 5). In seed 289 the last acknowledged unit's page was accepted 932
cycles after its write began, inside the window of 769 to 1,152 cycles of
age limit 3 (interface specification, section 5.2), and drained before the
check. At 6.0 ns a unit takes about 700 core cycles to arrive, so the drains
keep up with the writes. The bench looked for a buffered sector once, at a
fixed time. It now waits up to 20,000 core cycles for one, with
``dr_ready`` already low, so that the sector it finds stays buffered.

Seed 313 failed on an acknowledgement that the model did not expect:

.. code-block:: text

   ERROR  cycle 13561  acknowledgement id 26, expected 25 (packet 25, started at cycle 12748, sent 1)

Three core resets came with no acknowledgement between them. The first
marked packets 22 to 24 as possibly lost, and they stayed outstanding. At
the third, the model counted them again among the three packets that a core
reset can lose, and so did not allow packet 25, which the core had begun and
not acknowledged, to be lost. The design lost it and acknowledged packet 26,
a configuration packet that was whole in the FIFO, which section 10 of the
interface specification allows. The model no longer counts a packet that an
earlier core reset may have lost among the three, and section 10 now says
that a packet lost in an earlier reset is not counted. The design was not
changed (61f4ac1).

3. Runs after the fix
---------------------

The bench of 61f4ac1 passed the runs in the table below.

======================================================  ========  ======  ======
Runs of the bench of 61f4ac1                            Seeds     Runs    Passed
======================================================  ========  ======  ======
the 28 failing runs                                     as above  28      28
the 12 runs of sign-off                                           12      12
the four groups of section 1                            as above  5120    5120
core_reset, host_reset, core 0.8 and 2.0 ns             11-110    400     400
core_reset, host_reset, power_fail, host 3.0, 3.8 and   41-120    720     720
4.444 ns
======================================================  ========  ======  ======

4. Unchecked
------------

The model's new rule is looser than the specification in one case. A packet
that an earlier reset marked as possibly lost may in fact still have been in
the FIFO. If a later core reset loses it together with three more packets,
the model does not report the fourth loss. No run was counted for how often
either new path of the bench was taken, beyond the failing seeds, which
reach them by construction. The runs of ``workload``, ``forced``,
``journal``, ``errors`` and ``model`` took the same number of cycles at
every seed of the first group, so their seed may change nothing in them.
``power_fail`` at ``core_clk`` 2.0 ns with the specified ``host_clk`` was
not run again and stays listed in ``runs/bench-seeds-2.rst``.
