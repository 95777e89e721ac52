=================================
Meltemi-HWB protocol models
=================================

1 Design
========

The hazard table, the sequencer and the journal form the ordering protocol of
the write buffer. Two Murphi models check it at the smallest size at which
requests collide, and both run with Rumur.

The message model (``models/hwb_messages.m``) holds the table, one bank, the
sequencer and the journal as separate agents that exchange messages over
ordered channels. Every receiver lists the messages it expects in each of its
states, and any other message is an error. The pipeline model
(``models/hwb_pipeline.m``) holds the same tables as registers and advances all
of them by one core cycle per rule: the compare-and-allocate stage, the
registered drain choice, the drain accept, the drain transfer, the lookup port,
the journal and the power-fail flush. It has only the stalls and bypasses of
the Meltemi-HWB architecture plan, sections 2 and 3, plus the ones that section
7 adds.

Every fix that a model found sits behind a ``FIX_`` switch. A fault run turns
one switch off and must stop on the error that the fix removed, so the check
that found it is seen to fail. Section 7 names the fixes whose counterexample
is too deep for a fault run.

2 Sizes
=======

Both models use the sizes below. Tags form a symmetric set, so Rumur's symmetry
reduction treats the two tags as interchangeable.

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Design
     - Models
   * - Tags
     - 2\ :sup:`36`
     - 2
   * - Banks, streams
     - 4, 8
     - 1, 1
   * - Slots (table entries)
     - 32
     - 3
   * - Units per page
     - 4
     - 2
   * - Sectors per unit
     - 8
     - 2
   * - Journal entries, forced-drain threshold
     - 256, 240
     - 4, 3
   * - Beats per sector (write, lookup)
     - 32
     - 2
   * - Beats per sector (drain)
     - 32
     - 1

With three slots and pages of two units, one page is full and one slot is
left. A third unit starts a new page, and a fourth waits for a slot, which
forces the oldest page. With four journal entries for three slots, a freed
unit leaves a hole behind a live head, so the journal can fill before the
slots do and the head is forced.

3 Message model
===============

The agents exchange the messages below. The gearbox and host, the fabric, the
lookup requester, the age timer and power fail are the environment. The
sources wait while a channel holds more than one message, which stands for the
backpressure of the write FIFO and the ports.

.. list-table:: Messages
   :header-rows: 1

   * - Channel
     - Messages
   * - Bank input stage
     - OPEN, MERGE, sector write, ABANDON, FREE, drain unit, lookup read
   * - Table
     - sector end, sector drop, packet end, accept, force page, force unit,
       drained, flush take, lookup done
   * - Sequencer
     - page eligible, accepted, refused, flush taken, flush skip, unit drained,
       need slot, head at threshold, flush unit, flush end, power fail
   * - Journal
     - append, retire, flush next

A bank forwards drain and lookup commands from its input stage to its drain
and lookup schedulers, so it acts on them after every control message and
sector that the table sent before them. The table tells the sequencer once that
a page is eligible and checks the whole eligibility again when the accept
arrives, because the page may have changed on the way.

4 Pipeline model
================

One rule is one core cycle. All decisions of a cycle are taken on the register
values at the start of the cycle, and their results are seen in the next
cycle, as in the RTL. The exception is the bypass of section 7, rule 6: the
accept also sees the command compare of the same cycle. Each cycle takes at
most one new input: a command, the arrival of a sector (good, bad CRC or early
end), a drain request or a lookup request. Commands and requests are held until
they are taken, so inputs still meet in one cycle. The age timer and power fail
are separate events.

The cycle runs in this order:

#. The registered drain choice for the next cycle is computed: forced eligible
   pages first, then the oldest eligible page.
#. The command is compared with every valid open entry. It merges, or it
   allocates the lowest free slot with a journal entry, or it waits.
#. The write port writes one beat. A sector takes two cycles.
#. A held drain request is accepted if ``dr_req_ready`` is high and the checks
   of section 7 pass. The next request can be taken while the last unit of
   the running transfer is sent, which stands for the last seven beats.
#. The drain transfer reads one sector of the current unit, unless the sector
   is pending or the write port owns the slot.
#. The lookup port compares, waits, or reads one beat. Write goes before drain,
   and drain goes before lookup.
#. Drained units are freed, forced drains are set, the journal head advances
   over one dead entry, and the flush walk takes one step.

Pages are kept numbered in age order and the journal is kept numbered from its
head. This removes states that differ only in a rotation of the indices.

5 Invariants
============

The models check the properties below, as invariants, as checks inside the
rules, or as liveness.

.. list-table:: Properties
   :header-rows: 1

   * - Class
     - Property
     - Model
   * - Ownership
     - At most one open entry per tag, and exactly one newest copy per tag.
     - both
   * - Ownership
     - A free slot is not in a transfer, a lookup or the write in progress, and
       no message for it is queued at the bank.
     - both
   * - Ownership
     - A bank receives OPEN only for a free slot, MERGE only for a slot with no
       pending sector and no drain, FREE only for a slot with no pending
       sector, drain or lookup.
     - messages
   * - Data
     - A lookup selects the copy that holds the newest written data of the
       sector.
     - both
   * - Data
     - A drained sector never follows a newer copy of the same sector to the
       fabric.
     - both
   * - Data
     - A lookup read is not torn by a write of its sector, and reads a slot
       that it holds.
     - pipeline
   * - Data
     - A unit is freed only when every written sector has been drained since
       its last write, and never with a write in progress.
     - pipeline
   * - Order
     - A draining unit has no older copy of its tag that is still waiting.
     - both
   * - Order
     - The flush takes units in journal order, one per transfer, and ends with
       nothing buffered.
     - both
   * - Order
     - Every buffered unit has a live journal entry.
     - both
   * - Deadlock
     - From every state, a state with an empty table can be reached
       (liveness).
     - pipeline
   * - Deadlock
     - After power fail, with the fabric requesting every cycle, the flush
       never goes four cycles without progress and ends with nothing
       buffered.
     - pipeline
   * - Deadlock
     - No channel overflows and no agent receives a message it does not
       expect.
     - messages

Acknowledges leave in packet order by construction, because the gearbox
presents a command only after the previous packet ended. The models check this
as part of the rule that a packet end must find its entry with a write in
progress.

6 Results
=========

``make -C models`` runs the configurations below with four threads each and a
limit of 300 s per run. The figures are from one run of ``make -C models -j2``,
which took 3 min 19 s in all.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages``
     - all stimulus, depth 35, no liveness
     - 5,296,470
     - 16,306,745
     - 99 s
     - no error
   * - ``pipeline_lookup``
     - no power fail, early packet end or CRC discard, no liveness
     - 269,700
     - 1,757,160
     - 12 s
     - no error
   * - ``pipeline_flush``
     - no lookups, no liveness
     - 1,928,492
     - 11,911,554
     - 78 s
     - no error
   * - ``pipeline_live``
     - no lookups, power fail or early packet end, with liveness
     - 624,421
     - 3,427,409
     - 100 s
     - no error

The state count of the bounded message run changes from run to run (5.3 to 7.2
million in four runs), because the four threads do not keep the search in strict
depth order.

``make -C models faults`` takes one fix out per run and passes when every run
stops on its error. All nine runs stopped as expected (1 min 33 s in all, three
at a time).

.. list-table:: Fault runs
   :header-rows: 1

   * - Fault run
     - Model and configuration
     - Stops on
     - States
   * - ``bank_order``
     - messages, depth 35
     - merge into a slot that is free or draining
     - 27,082
   * - ``empty_draining``
     - messages, depth 35
     - invariant "freed slot holds no live unit"
     - 130,939
   * - ``flush_index``
     - messages, depth 35
     - flush take of an entry that is free or draining
     - 448,614
   * - ``merge_wins``
     - pipeline, all stimulus
     - invariant "draining unit has no write but the last"
     - 402
   * - ``accept_once``
     - pipeline, all stimulus
     - page accepted twice
     - 698
   * - ``write_waits``
     - pipeline, all stimulus
     - lookup read torn by a write of its sector
     - 307
   * - ``drained_miss``
     - pipeline, all stimulus
     - invariant "freed slot holds no live unit"
     - 174
   * - ``journal_index``
     - pipeline, no lookups
     - flush leaves journal order
     - 500,711
   * - ``newest_release``
     - pipeline, all stimulus
     - lookup returns a stale copy
     - 1,055,227

7 Findings and rules for the RTL
================================

The rules below follow from counterexamples or from choices that the models
had to make. The RTL must follow each of them, and the interface
specification takes them over.

.. list-table:: Rules
   :header-rows: 1
   :widths: 5 55 20 20

   * - No.
     - Rule
     - Found by
     - Fault run
   * - 1
     - The top sends the control, write, drain and lookup commands of a bank
       through one input stage with the same delay, and the bank acts on them
       in the order the table decided them. A lookup or a drain that overtakes
       the OPEN or the data of its slot reads a slot that is not open yet.
     - messages
     - ``bank_order``
   * - 2
     - An entry is freed only when its last beat has left, no lookup holds it
       and it has no write in progress. The fourth unit of an early drain can
       finish draining before its packet ends, and freeing it then lets the
       packet end reach a free entry.
     - messages
     - none (see below)
   * - 3
     - A unit whose packet ends with an empty mask is freed at once, unless it
       is already draining. A draining one is sent with every sector invalid
       and freed after its last beat.
     - messages
     - ``empty_draining``
   * - 4
     - The journal stores the slot index of each unit, written at
       compare-and-allocate. An entry is live only when that slot's table entry
       is valid and holds the same journal index. The head advance and the
       flush use this test and skip dead entries. A slot that is freed and
       reused otherwise keeps an old journal entry alive.
     - messages, pipeline
     - ``flush_index``, ``journal_index``
   * - 5
     - Freeing a unit clears ``wait_older`` of the copy that points to it, and
       freeing the newest copy of a tag clears ``has_newer`` of its older copy.
       Otherwise a later copy finds no newest copy and leaves ahead of the
       older one.
     - pipeline
     - ``newest_release``
   * - 6
     - The accept is refused when the command compare of the same cycle merges
       into one of the page's units or allocates a unit that joins the page.
     - pipeline
     - ``merge_wins``
   * - 7
     - At acceptance the page's current units are checked again for
       ``wip`` (the fourth may hold a full-unit write) and for
       ``wait_older``, and a page that is already accepted is refused. The
       registered choice is one cycle old. In that cycle a newer copy of a
       buffered tag can join the page as a full-unit write and pass the
       ``wip`` check.
     - pipeline
     - ``accept_once`` (see below)
   * - 8
     - ``dr_req_ready`` is low while an accepted transfer waits to start. The
       drain has a one-deep queue of accepted transfers.
     - choice
     - none
   * - 9
     - A write command whose mask holds the sector that a lookup is reading
       from the same entry waits at compare-and-allocate until the lookup has
       read it, and the bank does not read a sector that an accepted packet
       has yet to write. A write that starts during the read otherwise wins
       the slot port, and the lookup returns old and new beats mixed. Either
       hold alone still lets a read be torn.
     - pipeline
     - ``write_waits``
   * - 10
     - Lookups do not see a unit whose last beat has left. Such a lookup
       misses, because the fabric holds the data. Otherwise a lookup can hit
       the entry in the cycle it is freed and read a freed slot. If the free
       waits for such hits instead, back-to-back lookups keep the entry from
       being freed, and once a newer copy has been flushed and freed, a lookup
       returns the older copy's stale sector.
     - pipeline
     - ``drained_miss``
   * - 11
     - A sector that fails its host CRC is abandoned at once (ABANDON for that
       sector). The sectors that a packet never wrote are abandoned at its end.
       No pending bit outlives its packet, and the bank treats a pending bit at
       OPEN or MERGE as an error.
     - messages
     - none
   * - 12
     - A command that finds no free slot forces the oldest page of the bank
       that is not accepted, full or not.
     - messages, pipeline
     - none
   * - 13
     - The accept applies the ready rule's ``wip`` condition whatever made the
       page eligible. A page chosen because it aged can therefore be accepted
       with a fourth unit that joined it as a full-unit write.
     - pipeline
     - none

The counterexample of rule 2 was found in an unbounded run of the message
model, which stopped on "packet end for an entry without a write in progress"
after 39,694,828 states in 585 s. It lies deeper than the bound of 35, so no
fault run repeats it. The pipeline model cannot show it, because there the
packet end always comes one cycle after the last sector, before the free.

The ``wait_older`` part of rule 7 was found by an earlier form of the pipeline
model, in which lookups still saw drained units. It stopped on invariant "one
newest copy a tag" after 1,532,332 states. With rule 10 in place, a run without
the check explored 8.5 million states in 300 s without reaching it, so it has
no fault run. The rule stays, because the choice is one cycle old and the
check costs one bit per unit. Rule 8 has no counterexample of its own, because
rule 7 already refuses the second accept in the model.

Rules 2, 4, 7 and 10 refine the Meltemi-HWB interface specification, sections
4 to 7, and must be written into it. Rule 10 changes the definition of a lookup
hit to a valid entry with the sector in its mask whose drain has not ended.

8 What the models leave out
===========================

The models leave out the following. The testbench covers each of these.

* More than one bank or stream. The stream map, a remap closing a page, and
  config packets are not modeled. The age limit is an event that can happen to
  any page at any time.
* Data values and CRC. Data is followed through ghost bits per sector (newest,
  superseded, not yet drained), and poison is not modeled.
* The eight-cycle drain latency, ``dr_ready`` low and the lookup response
  handshake. The fabric takes every drain beat at once.
* Host reset and core reset. A host reset ends a packet the same way as power
  fail does, without an acknowledge.
* The message model is searched to a depth of 35 rules and does not check
  liveness. Its full state space passed 40 million states without finishing.
  Deadlock is checked in the pipeline model only.
* The lookup compares every copy of a tag in one step. The design walks
  from the newest copy to older ones over several cycles, so the timing of
  that walk against a drain end or the free of an empty newest copy is left
  to the testbench.
* The journal's one-cycle read. The flush walk of the models reads an entry
  and judges it in one step, so a head advance between the flush's read and
  its judgment is left to the testbench (the held head case of the
  ``power_fail`` run).
* The pipeline model does not run with lookups and power fail together. The
  lookup run leaves out early packet ends and CRC discards, and the liveness
  run leaves out lookups, power fail and early packet ends, because Rumur's
  liveness proof of the larger configurations runs past the time limit. The
  flush after power fail is checked as a bounded response instead of by
  liveness.

9 Testbench cases
=================

Each counterexample becomes a testbench case. The cases below are scenarios at
the ports.

.. list-table:: Testbench cases from the models
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Stimulus
     - Expected outcome
   * - ``lookup_after_open``
     - A one-sector write to a new tag, and a lookup of that sector issued in
       the cycle after the sector completes.
     - The lookup hits and returns the new data.
   * - ``early_drain_catches_write``
     - A page of three complete units and a fourth allocated to a full-unit
       write, with a drain request held high and ``dr_ready`` high.
     - The transfer waits for each sector of the fourth unit. Its slot is not
       reallocated before the packet's acknowledge, and ``st_free_units`` rises
       only after the acknowledge.
   * - ``early_drain_all_bad``
     - As above, with every sector of the fourth unit failing its host CRC.
     - The fourth unit is sent with ``sector_valid`` = 0 for all sectors, the
       packet is acknowledged with error, and the slot is freed after the
       transfer.
   * - ``flush_after_drain_end``
     - Power fail in the cycle a drain transfer ends.
     - The flush sends every unit still buffered once, in acknowledge order,
       and no unit of the ended transfer again.
   * - ``journal_slot_reuse``
     - Units A, B, C acknowledged. B drains and its slot is reused by D while A
       is still buffered. Then power fail.
     - The flush order is A, C, D.
   * - ``newest_copy_dropped``
     - Tag X buffered and forced. A write to X whose sectors all fail CRC, then
       a good write to X.
     - The new copy drains only after the first copy of X has left, and a
       lookup of X returns the newest good data.
   * - ``merge_at_accept``
     - A ready page, and a drain request accepted in the cycle that a write
       merges into one of its units.
     - The page is not accepted in that cycle. The merged sectors leave in the
       transfer that follows.
   * - ``join_at_accept``
     - An aged one-unit page, and a drain request in the cycle that a command
       allocates a second unit into that page.
     - The page is not accepted in that cycle, and its transfer later contains
       both units.
   * - ``new_copy_joins_chosen_page``
     - A page chosen for drain, and in the cycle before the accept a full-unit
       write to a tag whose older copy is buffered joins it.
     - The page is not accepted until the older copy has been freed. The older
       copy's data reaches the fabric first.
   * - ``back_to_back_requests``
     - ``dr_req_valid`` held high while several pages are eligible.
     - At most one accepted transfer waits behind the running one, and every
       page leaves exactly once.
   * - ``rewrite_under_lookup``
     - A lookup of sector s of a unit, and a write of the same sector of that
       unit arriving while the lookup reads.
     - The lookup returns all old beats. The write follows, and the next lookup
       returns the new data.
   * - ``lookup_of_drained_unit``
     - Back-to-back lookups of a sector of a unit whose drain has ended, with a
       newer copy of the tag flushed after power fail.
     - The lookups miss after the last beat. The entry is freed, and no lookup
       returns the older copy.

10 Running the models
=====================

``make -C models`` builds each configuration in ``build/models/`` with Rumur,
compiles the verifier with ``cc -O2 -mcx16`` and runs it with a limit of 300 s.
It fails when a model reports an error, stops early or runs past the limit.
``make -C models faults`` runs the fault runs in ``models/faults/``. A fault
file holds the model it applies to, the error the run must stop on, and the
sed edit that turns one fix off. Rumur comes from the Debian package
``rumur``.
