Testbench runs at other seeds and clocks, third round
=====================================================

1. Runs
-------

The bench and design of 1dfa2c2 were run directly in the simulator, one run
per seed and clock setting, from the binary that sign-off built in
top-signoff-30. A run passed when it exited normally, printed ``BENCH PASS``
and printed no ``BENCH FAIL``, simulator error or failed assertion. The
runner and its lists were made for this record and not kept. The table below
gives the runs.

======================================================  ========  ======  ======
Runs                                                    Seeds     Runs    Passed
======================================================  ========  ======  ======
the 11 tests of the 12 runs, specified clocks           141-240   1100    1100
7 tests (resets, power fail, random, merge_lookup,      241-440   1400    1400
forced, journal), specified clocks
core_reset, host_reset, power_fail, host 3.0 ns         41-280    720     720
core_reset, host_reset, power_fail, host 3.8 ns         41-280    720     718
core_reset, host_reset, power_fail, host 4.444 ns       41-280    720     720
core_reset, host_reset, core 0.8 and 2.0 ns             11-110    400     400
======================================================  ========  ======  ======

2. Reset of both domains, a fault of the bench
----------------------------------------------

``core_reset`` failed at ``host_clk`` 3.8 ns with seeds 60 and 263, in the
same way:

.. code-block:: text

   ERROR  cycle 24841  tag 601445f9a sector 0: acknowledged version 1 never drained (last drained 0)
   ERROR  cycle 24841  7 sectors lost in all
   BENCH FAIL  6 errors

A copy of the bench that printed the model's events showed the cause. The
last case of the run lowers ``core_rst_n`` and ``host_rst_n`` together while
a full-unit packet is in flight. The model's core reset ran first and put
nothing of that packet under its reset floor, because the packet was not yet
cut or ended. At one of the next host edges the packet's last beat was taken,
which the reset rules allow before the host logic enters reset. The bench
then handled the packet as one that ended in a host reset alone, in which
the sectors complete 4 host cycles before the reset stand, and marked seven
of them required. The design never acknowledged the packet, as the interface
specification requires (section 10, a reset of both domains empties the
design). A later acknowledgement dropped it, and the model turned those
versions bad while they stayed required, which no behaviour of the design
could satisfy. The design's outputs were found correct in both runs.

The bench now hands a packet whose last beat is taken while both resets are
low to the core reset's cut rule (complete sectors may be written, none is
required, and it must not be acknowledged). A version that the model turns
bad when it drops a packet is also no longer required (50841e2). The design
was not changed.

3. Runs after the fix
---------------------

The bench of 50841e2 passed both failing seeds and the same runs again, as
the table below gives. A copy of the bench that counted the new path found
it taken in four of the 3,060 reset and power-fail runs of the first five
rows: the two failing seeds and seeds 244 and 273 of ``core_reset`` at the
specified clocks, which had passed before as well. The new rule in the model's packet
drop was taken in none of them.

======================================================  ========  ======  ======
Runs of the bench of 50841e2                            Seeds     Runs    Passed
======================================================  ========  ======  ======
the first five rows of the table in section 1           as above  4660    4660
core_reset, host_reset, core 0.8 and 2.0 ns             11-110    400     400
the 12 runs of sign-off                                           12      12
======================================================  ========  ======  ======

4. Unchecked
------------

The new rule in the model's packet drop was reached by no run, so it rests on
reasoning alone. The model's core reset still leaves the required flags of
sectors from a host-reset cut above its floor while it clears their newest
required version. No run showed a wrong verdict from this, and it was left
as it is.
