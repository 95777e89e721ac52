Testbench runs with other seeds and clock periods
=================================================

1. Runs
-------

The twelve runs of the top-level testbench use one seed each at the
specified clocks. The bench binary that sign-off built for commit 08a7e57
was run directly with other seeds (``+seed`` and the simulator's own seed)
and, for some runs, other clock periods (``+period_ns`` for ``core_clk``,
``+host_ps`` for ``host_clk``). The bank's own testbench was run the same
way from the binary of bank-signoff-11.

The table below gives the first round on the design and bench of 08a7e57.

====================================================  ========  ========
Runs                                                  Runs      Passed
====================================================  ========  ========
random, seeds 1 to 400                                400       400
random, seeds 401 to 600, ``+host_ps=2236``           200       200
random, seeds 601 to 700, ``+host_ps=4444``           100       100
random, seeds 701 to 800, ``+packets=1200``           100       94
random, seeds 801 to 1000, ``+period_ns`` 2.0, 0.8    200       200
nine directed runs and ``errors``, seeds 1 to 40      400       396
``merge_lookup +host_ps=2236``, seeds 1 to 40         40        40
bank: random 1 to 400, reset 1 to 150, directed 1-20  570       570
====================================================  ========  ========

2. Failures and causes
----------------------

- random with 1,200 packets: the watchdog of 250,000 cycles was sized for
  the run's 320 packets. With a larger limit all six passed at 251,720 to
  259,839 cycles.
- remap_age, seeds 2, 10 and 34 (``buffer not drained with single
  requests``): the bench raised a one-shot drain request 17 cycles after the
  last transfer's last beat, before ``st_free_units`` counted the last entry,
  which a lookup still held (it was freed 60 to 86 cycles after the beat).
  The request then found nothing to drain and was never accepted. The
  specification gives no bound on that delay, so the bench was at fault.
- core_reset, seed 15 (``no lookup response to reset into``): the bench
  looked up a tag that had already drained, so every response was a
  one-beat miss.

The bench now raises a drain request only while its model holds undrained
sectors, looks up a sector that its model holds, and scales the random run's
watchdog with its packets (1f79f0e). A second round on that bench passed
1,000 of 1,000 runs (seeds 1 to 60 of every directed run and 400 seeds of
random at four clock settings).

3. Page ages
------------

In the model run at ``core_clk`` periods of 0.8 and 2.0 ns, every seed from
61 to 80 failed ``join_at_accept: page not offered before the write``. The
interface specification said that a page's age counts in core cycles, but
the sequencer counts ages in ticks of 256 cycles and reads one page's age at
a time from the journal, and ages a page only once more ticks than the limit
have certainly passed. An aged one-unit page with the limit at 1 was offered
366 cycles after its acknowledgement, and the bench's write came before that
at the other clock ratios. The counting is a choice of the design (no
counter for each page), so the interface specification, section 5.2, now
gives the window in which a page becomes aged, limit x 256 + 1 to
(limit + 1) x 256 + 128 cycles after its first unit's allocation (efae854).
The longest age scan seen in eight runs was 79 cycles, against 96 plus the
journal port's busy cycles by design.

The bench now checks every aged page offered with the port free against that
window, sweeps the allocation across the tick at limits 1, 2 and 4, and times
``join_at_accept`` from the offer (832fc3a, 7a54a2f). A copy of the bench
with the window one tick early or late failed. The offers seen:

=====  ===============================  ===============================
Limit  Earliest offer, window opens     Latest offer, window closes
=====  ===============================  ===============================
1      309 cycles after the first       507 cycles after the
       beat, opens at 257               acknowledgement, closes at 648
2      732, opens at 513                814, closes at 904
4      1,075, opens at 1,025            1,279, closes at 1,416
=====  ===============================  ===============================

The bench measures the window from the first beat (before the allocation)
at its opening end and from the acknowledgement (after it) at its closing
end, so it is looser than the specification by about 38 cycles and 35
cycles there.

4. After the changes
--------------------

On the bench of 7a54a2f: seeds 1 to 60 of the ten directed runs passed 600
of 600, model and remap_age at ``core_clk`` 0.8 and 2.0 ns and ``host_clk``
4.444 ns passed 120 of 120, forced at 4.444 ns 20 of 20, and random 200 of
200. The twelve runs take 24.7 s of simulation (22.4 s before).

5. Open
-------

- host_reset at ``host_clk`` 4.444 ns failed on every seed from 61 to 80. A
  copy with the pair gaps widened to 1 to 24 ns failed at 3.0 ns on every
  seed from 1 to 10 and passed at 2.222 (30 seeds), 2.3 and 2.6 ns. A host
  reset that ends just before a core reset then takes the rest of a packet
  as a packet of its own (framing error, acknowledgement with id 0), and at
  3.8 ns and slower also loses a whole packet that the core had started. A
  trace at 3.8 ns shows the host side's view of ``core_in_reset`` still at
  0, sampled just after the host reset ended, so ``wr_tready`` rose for one
  cycle inside the core reset. The first beat of the next packet was taken
  after ``core_rst_n`` had risen, and the host side then saw the core reset,
  restarted and dropped that beat, and took the packet's second beat as a
  packet start. The core had also started the whole packet ahead of it before
  its reset, which the core reset then discarded as the packet in progress.
  A copy with the core reset pulse lengthened by 6 host cycles failed the
  same way at 3.8 and 4.444 ns, there with the beat taken inside the reset.
  A copy with core reset pulses of 8 core cycles, the specification's
  minimum, passed at 2.222 ns on 24 seeds with gaps of 1 to 24 ns. The cause
  was not traced to a fix. The interface
  specification, section 10, now excludes host clocks slower than specified,
  and the case stands as ``reset_pair_slow_host`` in ``signoff/pending``.
- At ``host_clk`` 4.444 ns the workload figures miss 256 (511.6 cycles a
  unit), because the host stream then carries half the data. The figures are
  defined at the specified clocks only.
- The aged window is not checked in runs that age pages under traffic
  (core_reset, merge_lookup, random).
