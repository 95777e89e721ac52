============================
Meltemi-HWB design review
============================

1. Findings
===========

The design was reviewed against its requirements before RTL work, by working
concrete cases through it and recomputing its budgets. Findings R1 to R12
were each shown with a failing case, and the design was changed before any
RTL was written. R13 to R17 came from a second review of the plan, whose cases were
worked against the design as built. R15 and R17 held for the plan but not for
the design, whose tests passed, and the other three changed it. The
compare-and-allocate loop, the clock insertion and the area budgets drew no
finding that could be shown. The table below gives each finding with its
severity, its fix and the test or run that covers it. Bench runs are named by
their ``+test`` argument (``workload``, ``merge_lookup``, ``remap_age``,
``forced``, ``journal``, ``errors``, ``core_reset``, ``host_reset``,
``power_fail``, ``model``, and ``random`` with seeds 26 and 34), and model
cases by their names in the Meltemi-HWB protocol models, section 9.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A sector written in place before its CRC is known. A rewrite of an
       acknowledged sector with a bad CRC, an early tlast, a host reset or a
       power fail mid-sector destroys the acknowledged data, and a lookup
       during the rewrite returns a mix of old and new beats.
     - high
     - The CRC is checked as the sector enters the FIFO, and the core starts a
       sector only when all its words and the verdict are there. A failed
       sector is dropped and the old data kept. A lookup of a sector being
       written waits for it.
     - ``errors`` (bad-CRC rewrite under lookups, early tlast),
       ``host_reset`` and ``power_fail`` (mid-packet), ``model``
       (``rewrite_under_lookup``)
   * - R2
     - 256 one-sector rewrites of one unit fill the journal while the fabric
       makes no request. The unit always has a write in progress, so its
       forced drain never starts, and the next write merges but can never be
       acknowledged.
     - high
     - One journal entry per unit, reserved at allocation, so merges take
       none. A command waits while no entry is free. A unit forced to drain
       is closed to merges at once.
     - ``journal`` (head held while 255 later units pass, fabric stopped),
       ``forced`` (threshold 8, bank full), message model
   * - R3
     - Power fails mid-packet and ``host_clk`` stops. The flush waits for the
       packet to end, and every unit behind it in the journal is lost.
     - high
     - The core closes the write path itself, finishes the sector in
       progress, drops the rest of the FIFO and flushes without waiting on
       ``host_clk``.
     - ``power_fail`` (``host_clk`` stopped mid-packet, then ``pf_n``)
   * - R4
     - A reset of one domain resets one FIFO pointer. The core replays old
       entries after its own reset, the Gray pointer jumps several bits after
       a host reset, and ``wr_tready`` stays high for two or three host
       cycles after a core reset.
     - high
     - FIFO pointers reset only while both domains are in reset. Each entry
       carries a packet-start flag, and the core resumes at the next packet
       start. Reset-status synchronizers reset to "other side in reset".
     - ``core_reset`` and ``host_reset`` (each alone in mid-traffic, an access
       in the first cycle after each)
   * - R5
     - A clock gate held off during reset leaves its registers unknown, and
       the first lookup after reset drives ``rd_rsp_hit`` unknown.
     - medium
     - The synchronized reset is ORed into every clock-gate enable.
     - the bench's check that no control output is unknown, in every run
       under the four-state simulator, ``core_reset`` and ``host_reset``
       above all, and the four-state run after reset
       (``scripts/check_reset_x.sh``, signoff-8)
   * - R6
     - With two drain requests outstanding, the second waits for the whole
       1,024-beat page, about 1,030 cycles against a limit of 8.
     - high
     - ``dr_req_ready`` rises only within the last seven beats of the running
       transfer.
     - ``workload`` (``drain_latency_cycles`` 7), ``model``
       (``back_to_back_requests``)
   * - R7
     - The registered drain choice is taken in the cycle a write merges into
       the page. Drain and write then share one single-port slot, and the
       unit can be freed and reused under the write.
     - high
     - The units are marked draining at acceptance after their write bits are
       checked again, and a merge goes ahead of an acceptance on the same
       unit.
     - pipeline model (fault run ``merge_wins``), ``model``
       (``merge_at_accept``, ``join_at_accept``), ``merge_lookup``
   * - R8
     - Two streams sharing a bank fill its eight slots, and every write then
       waits for a slot to be read out, about 257 cycles a unit.
     - high
     - A page may start once three units are complete and the fourth is
       allocated to a full-unit write. Each sector of the fourth is read
       after it is written.
     - ``workload`` (one stream a bank, and two streams in bank 0), with
       ``in_cycles_per_unit`` and ``out_cycles_per_unit`` 256.00
   * - R9
     - The kit's SRAM models OR new data into old, so the FIFO corrupts every
       4 KiB write after it wraps, and the register-file model has the wrong
       ports.
     - medium
     - Own models behind the wrappers, with Liberty pin names and plain
       overwrite, in RTL and netlist runs.
     - every bench run on RTL, and the netlists of both levels in their
       sign-off (bank-signoff-8, top-signoff-8)
   * - R10
     - An 8.56 um channel between a slot's macros carries about 276 wires on
       about 291 usable tracks, before registers and hold buffers.
     - medium
     - 13.5 um channels (60% of usable tracks), with the slot registers in
       the logic band at each channel end.
     - bank-route-1: every gcell edge keeps free tracks, no router
       violation
   * - R11
     - Rows under 14 um beside macros get no taps, so cells in a 14 um east
       strip, the 12 um bank channels and the slot channels break the
       well-tap rule.
     - medium
     - East strip of at least 18 um (20 um chosen). Channels hold no cells
       unless taps are placed there by script.
     - floorplan check (keep-outs) and DRC of both levels (bank-signoff-8,
       top-signoff-8)
   * - R12
     - The bank's IR check feeds its M5 straps along their whole length, so
       the drop between the top's via landings is counted at neither level.
     - medium
     - The bank's check takes its sources on M5 at the top's via-stack
       positions, which are at most 25 um apart.
     - the IR checks of both levels (bank-signoff-8, top-signoff-8)
   * - R13
     - A page starts early and a sector of its fourth unit is never written
       (CRC discard, power fail, host reset, early tlast). The transfer waits
       for that sector indefinitely and the drain port stops.
     - high
     - Each sector of the fourth unit is pending, written or abandoned. The
       drain waits only for pending sectors and sends abandoned ones with
       ``sector_valid`` = 0 and zero data.
     - ``errors`` (CRC error and early tlast in the fourth unit, early drain
       in each bank), ``host_reset``, ``power_fail``, ``model``
       (``early_drain_catches_write``, ``early_drain_all_bad``), message
       model
   * - R14
     - A unit closed for drain is rewritten, and the newer copy's page drains
       first. The flash then holds the older data last, and a lookup may
       return the older copy.
     - high
     - A page is not eligible while an older copy of any of its units is
       buffered. A lookup returns the newest copy whose mask has the sector.
     - ``forced`` (two copies of one tag, stalled then released fabric),
       ``model`` (``newest_copy_dropped``, ``new_copy_joins_chosen_page``,
       ``lookup_of_drained_unit``), ``random`` seeds 26 and 34, pipeline
       model (fault run ``newest_release``)
   * - R15
     - A lookup has read part of a sector and waits on ``rd_rsp_ready`` when
       a write of that sector starts. The write wins the slot port, and the
       rest of the response comes from the new data with no sign of the mix.
     - high
     - A write command whose mask holds the sector under read waits at
       compare-and-allocate until the bank has read it, and the bank does not
       read a sector that an accepted packet has yet to write. Both holds
       were in the design before this case was worked, and its test passed.
     - every lookup in every run checks for one whole version of the sector;
       ``merge_lookup`` sweeps the lookup's start and stall against a packet
       already writing the unit and against one arriving during the stall;
       pipeline model (fault run ``write_waits``)
   * - R16
     - A reset of one domain alone reaches the logic between clock edges,
       because it asserted asynchronously into synchronous reset logic and
       clock-gate enables, so the other side's FIFO pointer can capture a
       mixed value. A host reset that began just after a core reset ended
       cleared the core's pointers alone and old packets were replayed.
     - high
     - Both edges of each reset pass a two-flop synchronizer of its own
       clock, and no register has an asynchronous reset. The host side alone
       decides a pointer clear, and the core follows it through a
       synchronizer.
     - ``core_reset`` and ``host_reset`` with reset edges at eight phases
       against both clocks, a backed-up FIFO and resets of the two domains
       close together; the four-state run after reset
   * - R17
     - A drain request is accepted in the cycle in which a write command
       matches a unit of the only eligible page. The merge wins the unit, the
       page has a write in progress, and its first beat misses the 8-cycle
       limit.
     - high
     - The offered page is locked against merges from the cycle before the
       offer until its acceptance reaches the table (change C4), so a
       command that meets it waits. This was in the design before this case
       was worked, and its test passed.
     - ``model`` (``merge_at_accept`` and ``join_at_accept`` with the request
       at every cycle across the command's arrival), the drain latency check
       on every request

2. Changes since the review
===========================

The architecture was changed in four places after the review. These changes
were checked by the protocol models and the testbench, not by a separate
review. The table below gives each with the failing case it answers or its
reason.

.. list-table:: Architecture changes
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case or reason
     - Severity
     - Change
     - Covered by
   * - C1
     - Page readiness reads the write-in-progress, mask and older-copy bits of
       every unit, which the hazard table holds at the top. Kept in the bank,
       the page state would see them a register stage late and would need
       them copied across every bank boundary.
     - medium
     - Pages are assembled by the sequencer at the top. The bank holds slots
       and their sector flags only.
     - ``workload``, ``remap_age``, ``forced``, ``journal``, ``model``,
       ``random``
   * - C2
     - ``dr_req_valid`` reached the drain descriptors through 10 to 15 gates
       in the sequencer in the west strip and back, and missed by 299 ps at
       placement (top-place-2).
     - high
     - The handshake only enables registers whose inputs are prepared a
       cycle ahead. The first unit of a page goes to its bank's command
       register at the handshake, and the bank outputs feed the output
       register. Six registers from acceptance to the first beat, which is
       transferred at edge 6, or 7 behind another bank's unit.
     - ``workload`` (``drain_latency_cycles`` 7), bank sign-off
       (bank-route-1)
   * - C3
     - Back-to-back 4 KiB writes took 260 core cycles a unit, because the
       gearbox presented the next command only after the previous packet
       ended. The host delivers a unit every 256 core cycles.
     - high
     - The gearbox presents the next command during the last sector of the
       packet before, and the table keeps two packets by a parity bit.
     - ``workload`` (``in_cycles_per_unit`` 256.00), ``random``
   * - C4
     - The plan lets a merge win over an acceptance in the same cycle. With
       ``dr_req_ready`` a register, the table learns of an acceptance a cycle
       after the handshake, and a merge in that cycle puts a write into a
       draining unit (pipeline model, fault run ``merge_wins``).
     - high
     - The offered page is locked against merges and joins until its
       acceptance reaches the table. A command that meets it waits and the
       offer is withdrawn. The command then merges if the page was not
       taken and allocates a newer copy if it was.
     - ``model`` (``merge_at_accept``, ``join_at_accept``),
       ``merge_lookup``, pipeline model
