Power fail at the start of a write packet
=========================================

1. Uncovered branches
---------------------

The twelve runs of the top bench at fd3e353 (the bench of c0f6621) reached
690 of 699 branches. Three of the nine missing ones were in the gearbox's
idle state after a power fail: the packet end of a command that the table
had accepted before its first sector was taken, and the wait of a command
that was presented and neither accepted nor withdrawn.

Neither state arises from the entry sweeps that the run already had. A good
first sector is taken as soon as it is whole in the FIFO, before the
handshake, so a command that waits for a slot waits in the emit state with
its first two beats held. A packet behind another is compared while the
sector ahead of it streams only when it is whole in the FIFO before that
sector ends. The host stream at the specified clocks delivers a sector in
the time the core takes to write one, so the next packet should become
visible only at about the last beat of the sector ahead, and it is then
taken at once. This follows from the clock ratio and was not traced.

2. Cases
--------

Two sweeps were added to the ``power_fail`` run.

- A two-sector write of stream 2 whose sector 0 fails its host CRC waits for
  a slot in bank 2, which eight units fill while the fabric is stopped. The
  gearbox presents its command and waits for the handshake before it takes
  the failed group. The power fails at 10 points from 1 cycle before its
  release to 120 after. The write must be neither written nor acknowledged.
- A one-sector write of stream 2 waits for a slot in the full bank 2, with a
  one-sector write of stream 3 whole in the FIFO behind it. One request then
  drains a page of bank 2 with ``dr_ready`` high, the entry of its first unit
  is freed, and the waiting write takes the slot. The write behind is
  compared while the first one's sector streams. The power fails at every
  core cycle from 4 to 40 after beat 248 of the page. ``st_free_units``
  shows each allocation.

Each case checks the flush against the buffered units in allocation order
and checks the cut packets as the other entry sweeps do. The write behind
may be flushed only after the first write has been acknowledged, and the
second sweep fails unless at least one case left the write behind allocated
with no sector.

The second sweep passes through four outcomes, which are given below.

=============  =================================================================
Power fail     Outcome
=============  =================================================================
4 to 6         neither write allocated, neither written
7 to 9         first write allocated, written and acknowledged
10 to 36       write behind allocated as well, freed empty at its packet end
37 to 40       write behind written, flushed last and acknowledged
=============  =================================================================

3. Results
----------

The table below compares the sign-off bench and coverage checks before and
after the change. Both benches passed all 12 runs.

===============================  ==================  ==================
Figure                           fd3e353             6668ca3
===============================  ==================  ==================
Line coverage                    98.347 % (1,844)    98.987 % (1,856)
Branch coverage                  98.712 % (690)      99.142 % (693)
All 12 runs, simulation          21.15 s             21.84 s
``power_fail`` run               7.15 s, 553 us      7.93 s, 697 us
``power_fail`` core cycles       496,941             626,896
===============================  ==================  ==================

The totals are of 1,875 lines and 699 branches. The ``power_fail`` watchdog
stays at 900,000 core cycles.

4. Branches left
----------------

Six branches remain unreached. The two default arms of the gearbox and
lookup state machines take only state codes that the design never loads.
The saturation of a page's age stamp in the sequencer was not addressed.

The three branches of the sequencer's transfer queue need a drain request
taken while the leading transfer still has a unit to issue. The drain port
accepts a request only with no transfer counted at the port, or with one
transfer that has at most seven beats (eight with a beat in the same cycle)
still to send, and both counts are updated at the same edge as the
sequencer's queue. A unit not yet issued still has all of its 256 beats to
send, so no request can be taken while the queue holds one. This was found
by reasoning on the RTL, not by proof. The back-to-back request sweep, with
11 request delays and stalls of ``dr_ready``, did not reach them, and
neither did a trial with leading pages of two to five units, which was not
kept because its own pairing check did not allow for a page split in two.

5. Unchecked
------------

The late-slot sweep reads both allocations from ``st_free_units``, so it
assumes that nothing else allocates or frees a unit in the 40 cycles after
the power fail, which holds in its setup. On its early exits, each of which
reports an error first, it does not restore the ``dr_ready`` setting. The
mutant draw and the netlist runs of the bench were not part of this record.
