Testbench runs at other clock periods, second round
===================================================

1. Slow host clock reset pair
-----------------------------

The bench of 85f186b failed ``host_reset`` with a ``host_clk`` period of
4.444 ns on seeds 61 to 70 (10 of 10) and passed at 3.0 ns. A copy of the
bench with a signal trace of the FIFO's host side and read side was run at
3.8 ns, seed 61, on the case "host reset 8 ns before a core reset". The
trace showed two separate faults, both in the bench.

- The host side saw the core reset 11 ns after ``core_rst_n`` fell, and
  ``wr_tready`` was high for one host edge inside the reset, 0.7 ns before
  ``core_rst_n`` rose. The first beat of packet 139 was taken at that edge.
  The bench cut a packet only at the first host edge of a core reset, so it
  went on with beat 1 after the reset. The host side then restarted, dropped
  beat 0 and took beat 1 as a packet start, which gave the framing error and
  the acknowledgement with id 0. The core reset of the case lasted 10 core
  cycles, which is 3 host cycles at 3.8 ns, shorter than the 6 host edges
  that the host side may take to see it.
- The flush that opens the case left ``dr_req_valid`` high with nothing to
  drain. That request later took bank 0's forced page, so the ninth
  one-sector command got its slot and was acknowledged, and the core had
  taken packet 136 five core cycles before its reset. Losing packet 136 is
  allowed (the core had begun it), but the case expected it to stay whole in
  the FIFO.

The interface specification now asks for every reset to last 8 cycles of
each clock (section 2), and says that the host cuts the packet that it is
sending when ``core_rst_n`` falls and any packet that it begins while
``core_rst_n`` is low (section 10). The same section gives the near-miss
window of a host reset after a core reset as 4 ``core_clk`` cycles plus 2
``host_clk`` cycles instead of about 10 ns. The bench holds each core reset
for 9 host edges, cuts a packet at every host edge of a core reset, takes
its near-miss window from the two periods, and withdraws the pending drain
request before it backs up the FIFO.

2. Results
----------

The table below gives the runs of the bench of 5679188 on the design of
5679188. The copy with wide gaps has the reset pair gaps at every ns from 1
to 24 on both sides and a longer watchdog, and is otherwise the same bench.

=================================================  ======  ======  ======
Runs                                               Seeds   Runs    Passed
=================================================  ======  ======  ======
the 11 tests of the 12 runs, specified clocks      1-20    220     220
host_reset, core_reset, host 3.0, 3.8, 4.444 ns    21-40   120     120
host_reset, core_reset, core 0.8 and 2.0 ns        1-10    40      40
power_fail, core 0.8 ns                            1-10    10      10
power_fail, core 2.0 ns                            1-10    10      0
power_fail, host 3.0 and 4.444 ns                  1-10    20      19
power_fail, specified clocks                       21-140  120     120
power_fail, host 3.0 ns                            11-50   40      40
wide gaps, host 2.222, 3.0, 3.8, 4.444 ns          1-10    40      40
wide gaps, core 0.8 and 2.0 ns                     1-5     10      10
=================================================  ======  ======  ======

An earlier copy of the same bench (without the near-miss window from the two
periods) also passed ``host_reset`` at 6.0 ns (30 of 30) and ``core_reset``
at 6.0 ns on 23 of 30 seeds. The 7 failures there were the bench's own
``no lookup response to reset into``: with a host clock 2.7 times slower
than specified, the drains keep up with the writes and no sector of the
lookup pool is still buffered when the core reset comes.

3. Power fail at other clocks
-----------------------------

``power_fail`` at ``core_clk`` 2.0 ns failed on every seed with ``sector 1
lost, its last beat came 13 cycles before the power fail``. The bench takes
a sector whose last beat entered 12 core cycles before the power fail to have
begun its write. At 2.0 ns the core takes a sector in 64 ns and the host
sends one in 36 ns, so the FIFO backs up and the sector is still behind the
one being written. The interface specification, section 9, finishes only the
sector being written and drops the rest of the FIFO, so the design acts as
specified and the bench's bound holds only while the core keeps up with the
host stream, as it does at the specified clocks.

``power_fail`` at ``host_clk`` 3.0 ns, seed 3, failed with ``st_flush_done
never rose``. A trace of the journal and the table showed the flush start
with the journal head at entry 15 and the tail at 17. The unit at entry 15
had drained and was freed in the cycle of the flush's first read, whose
address was 15. The head advance moved the flush pointer to 16 in that
cycle, the read's result (the dead unit of entry 15) was then judged against
16 and skipped, and the pointer went on to 17 without reading entry 16. That
unit (entry 8, seven sectors of the packet cut by the power fail) was never
flushed and its entry never freed, so ``st_flush_done`` stayed low. The race
needs the head unit to be freed in the one cycle of the flush's first read,
which the twelve runs never hit. A directed case of the ``power_fail`` run
(cd36fdb) now drains the oldest unit while a lookup of it is held, buffers
three younger units, and releases the lookup at every core cycle from 12
before to 44 after the power fail, so that the head is freed from 8 cycles
before the power fail to 48 after it. On the design of 5679188 it failed at
one release (the head freed 6 cycles after the power fail) with host_clk at
2.222, 3.0 and 4.444 ns, with ``st_flush_done never rose`` and ``2 of 3
buffered units flushed``, and the design of 10a5efe passed every trial.

The journal now moves the flush pointer past a dead head only while no flush
read is under way (10a5efe). The same seed then passed, and so did the runs
below on the design of 10a5efe.

==================================================  ======  ======  ======
Runs on the design of 10a5efe                       Seeds   Runs    Passed
==================================================  ======  ======  ======
power_fail, specified clocks                        1-40    40      40
power_fail, host 3.0 ns                             1-40    40      40
power_fail, host 4.444 ns                           1-20    20      20
power_fail, core 0.8 ns                             1-20    20      20
the other 10 tests of the 12 runs, specified        1-8     80      80
==================================================  ======  ======  ======

The design of 5679188 passed ``power_fail`` on 120 seeds at the specified
clocks and on 40 more at 3.0 ns, so the twelve runs alone would not have
found the race.

4. Flush walk cases
-------------------

Five more sweeps of the ``power_fail`` run (c0f6621) free held or dead
units around the flush start, one core cycle per trial: a held head with two
dead units behind it, a held response released before its first beat, a
``dr_ready`` stall of 6 cycles in the first flush transfer (at beat 2 and at
beat 250), a lookup hold and an open packet holding two units of an
early-drained page, and a held head whose slot is taken by a waiting command
around the power fail. Two units held by lookups at once cannot occur,
because one lookup is served at a time. The table below gives the results.

==============================================  =============  =============
Sweep                                           5679188        c0f6621
==============================================  =============  =============
held head, response held on its last beat       fails          passes
held head with two dead units behind it         passes         passes
held head, response held before beat 0          fails          passes
``dr_ready`` stall in the first flush transfer  passes         passes
lookup hold and open packet together            fails          passes
held head's slot taken by a waiting command     fails          passes
==============================================  =============  =============

On c0f6621 the twelve runs passed through sign-off with 19.5 s of
simulation, and ``power_fail`` passed seeds 1 to 20 at the specified clocks
and 1 to 10 at ``host_clk`` 3.0 ns. The sweeps date a unit's free from
``st_free_units``, so a free just after a flush transfer's end reads as that
transfer's free, and the response time of a held lookup after its release
is not bounded by the specification and not checked.

5. Open
-------

- ``power_fail`` at ``core_clk`` 2.0 ns fails on the bench's own bound
  (section 3). The bench does not take the clock ratio into account there.
- ``core_reset`` at ``host_clk`` 6.0 ns fails on 7 of 30 seeds for want of
  a buffered sector to look up (section 2). Host clocks slower than 4.444 ns
  are not claimed.
