===========================
Meltemi-HWB specification
===========================

1. Design
=========

Meltemi-HWB is the host write buffer of a DRAM-less client SSD controller, in
ASAP7 at 900 MHz. It is the only on-chip staging for host writes and is small
enough for the hold-up capacitors to flush on power loss. What is seen at its
ports and registers is given in the Meltemi-HWB interface specification. This
document gives the design behind them.

Host data enters on ``host_clk`` as 256-bit packets, is checked against its
sector CRC-32, and crosses a 64-entry two-clock FIFO. On ``core_clk`` a gearbox
splits it into 128-bit beats and decodes the command. A 32-entry hazard table
at the top level merges each write into a buffered 4 KiB unit or allocates a
slot for it. Four identical banks (``u_bank_0`` to ``u_bank_3``, module
``hwb_bank``) hold eight slots each in SRAM, check the CRC of what they write,
regenerate it on read, and keep the sectors' poison bits. The sequencer at the
top gathers units into 16 KiB pages per stream and drains them through a
128-bit port to the flash channel fabric. A journal keeps the units in
acknowledge order for the power-fail flush.

The design is built at ``UNITS`` = 32 (package ``hwb_pkg``). The parameter may
lie between 24 and 36 with ``UNITS``/4 slots a bank. Capacity follows it, and
the rate does not.

2. Units
========

Every unit is a module of its own. Macros, clock gates and synchronizers sit
behind wrappers. The top-level units are listed below.

=====================  ==========  ===========================================
Module                 Clock       Function
=====================  ==========  ===========================================
``hwb_wr_fifo``        both        host input registers, host CRC-32 check at
                                   256 bits a cycle, four 64x64 register
                                   files, Gray pointers, flag flops per entry
                                   (packet start, sector end, CRC verdict)
``hwb_gearbox``        core        256 to 128 bits, low half first, command
                                   decode, framing checks
``hwb_config``         core        stream map, age limit, journal threshold
``hwb_hazard_table``   core        32 entries, compare-and-allocate, second
                                   compare port for lookups, entry state
``hwb_lookup``         core        lookup requests, copy walk, response mux
                                   from the banks
``hwb_beat_buffer``    core        lookup response rows
``hwb_sequencer``      core        page assembly (open page per stream,
                                   members, age, readiness), drain choice,
                                   forced drains, power-fail flush
``hwb_journal``        core        circular log of units in one 256x64 SRAM
``hwb_drain_out``      core        drain request register, 4:1 bank mux,
                                   drain buffer, output registers
``hwb_status``         core        acknowledgements, counters, flush state
=====================  ==========  ===========================================

The bank holds the units below.

=====================  ===========================================================
Module                 Function
=====================  ===========================================================
``hwb_bank_write``     input registers, sector CRC-32 check, poison, pending and
                       written bits per sector
``hwb_slot``           address, chip enable and write enable registers, two
                       256x64 SRAMs (low and high 64 bits at one address)
``hwb_bank_drain``     drain scheduler, 8-way slot mux, CRC-32 regeneration
``hwb_bank_lookup``    lookup scheduler, 8-way slot mux
``hwb_bank_crc``       CRC-32 update of one 128-bit beat as XOR matrices
=====================  ===========================================================

The bank holds no page state. Pages are assembled by the sequencer at the top,
which already holds the table entries that a page's readiness is computed
from.

The wrappers are ``hwb_sram_256x64``, ``hwb_regfile_64x64``,
``hwb_clock_gate`` (kit ICG cell), ``hwb_sync2`` (two-flop synchronizer) and
``hwb_reset_sync``.

3. Pipeline
===========

3.1 Write path
--------------

A write moves one 128-bit beat a core cycle, in these steps.

1. The host side registers each beat, writes it to the FIFO and accumulates
   the sector CRC. The verdict is stored with the sector's last entry.
2. The gearbox starts a sector only when all 16 of its FIFO words and the
   verdict are present. A sector is therefore written in 32 consecutive core
   cycles and is never torn by a host stall, a host reset or a power fail. A
   sector that failed is read out and dropped, so the old data stays.
3. The hazard table compares the command's tag with every open entry,
   reduces the 32 hits, selects merge or the lowest free slot of the stream's
   bank, reserves a journal entry for a new unit and writes the entry, all in
   one cycle. This loop is kept at one cycle so that back-to-back writes to
   one unit merge.
4. The data beats are delayed to meet the slot decision and leave the top
   through a register. The bank registers them at its edge, writes both
   macros of the slot, and checks the sector CRC again. A mismatch there can
   only come from inside the block and sets the sector's poison bit.
5. The acknowledgement is raised after the packet's last sector.

The host port carries one unit in 128 host cycles, which is 256 core cycles,
so the core side has no spare cycle. The next packet's command is therefore
compared and allocated while the previous packet's last sector is written,
and its first beat follows the previous packet's last beat without a gap.

The bank serves one slot port in the order write, drain read, lookup read. A
drain read of a pending sector waits for that sector's end, and so does a
lookup.

3.2 Drain path
--------------

A drain request reaches the first output beat through six registers. The
table below counts from the edge at which the port handshake takes place.

====  ==============================================  ====================
Edge  Register                                        Unit
====  ==============================================  ====================
0     drain command register (``dc_valid``,           ``hwb_sequencer``
      ``dc_slot``), loaded at the handshake
1     bank input register                             ``hwb_bank_drain``
2     slot address register                           ``hwb_slot``
3     SRAM read                                       slot macros
4     slot mux register with CRC regeneration         ``hwb_bank_drain``
5     output register, ``dr_valid`` rises             ``hwb_drain_out``
6     first beat transferred                          port
====  ==============================================  ====================

The 4:1 bank mux feeds the output register directly while the drain buffer is
empty. The first unit of a page is issued at the handshake only when the unit
ahead, if it lies in another bank, has at most one read left to issue, so the
beats of two banks never meet at the mux. Otherwise it issues a cycle later,
and the first beat is transferred at edge 7. The bench measures 7 cycles
(``drain_latency_cycles``) against the limit of 8.

The sequencer's choice is registered every cycle. ``dr_req_ready`` is a
register of ``hwb_drain_out`` and follows the rule of the Meltemi-HWB interface
specification, section 6.1, so consecutive pages leave without a gap. The
drain port registers are not held to the east strip, because the paths from
the sequencer then fail (top-place-7). The handshake is registered twice: at
the drain port for its beat counts, and in the sequencer, where the
acceptance marks the table and the journal. One register at the drain port
fed both and missed setup by 26.3 ps across the die (top-signoff-4). The tag
and stream of an issued unit follow its descriptor a cycle later, which is
at least three cycles before the unit's first beat reaches the drain output.

Because ``dr_req_ready`` is a register, a merge into the offered page cannot be
made to win over a handshake in the same cycle. The offered page is locked
instead, from the cycle before the offer until its acceptance has reached the
table. A command that would merge into it or add a unit to it waits, and the
offer is withdrawn at the next edge. The page can still be taken at that edge.
The command then merges, or joins the page, if the page was not taken, and
allocates a newer copy or starts a new page if it was. A unit is never drained
with a write in progress, except a full-unit write into a ready page's fourth
unit.

A page may start once its first three units are complete and its fourth is
allocated to a full-unit write. The drain reaches the fourth unit 768 cycles
later and reads each of its sectors after that sector is written. Without this,
two streams that share a bank fill all eight slots, and the next write waits
for a slot to be read out. The drain buffer of 11 rows holds the beats in
flight when ``dr_ready`` falls, and ``dc_hold`` stops new reads while 6 or more
rows are used.

Page ages are kept in ticks of 256 core cycles, so no page holds a counter of
its own. The journal stores the tick of each unit's allocation beside the unit,
and the sequencer reads the leader's tick of one live page at a time through
the journal's port, behind appends and head reads. A live page takes three
cycles of the scan and any other entry one, so a scan of 32 one-unit pages
takes 96 cycles plus the cycles in which the port is busy. The scan took at
most 79 cycles in eight runs of the testbench (workload, model, journal,
forced, merge_lookup and three of random). A page is aged only once more whole ticks
than the limit have passed since its leader's tick, so it is never aged early
and is aged at most one tick and one scan late. The Meltemi-HWB interface
specification, section 5.2, gives the bound.

3.3 Lookup path
---------------

A lookup goes from the ``rd_`` pins to the table's second compare port, which
picks the newest copy that holds the sector. The read command goes to the
bank's ``lk_`` port, and the 32 beats return on ``lo_`` through the lookup mux
to the response register. ``lo_busy`` keeps the entry from being freed while
the bank holds or runs the read. The compare leaves out units whose last drain
beat has left the port, and a walk that reaches such a copy answers a miss.
The walk reads the drain flags as they stand at its first step and the copy
links as they stand at the compare, so its answer is fixed at acceptance
whatever the number of steps. Drain frees wait while the walk runs.
While a lookup reads a sector, a command that would write that sector of the
entry waits at compare-and-allocate.

3.4 Ordering protocol
---------------------

The hazard table, the sequencer and the journal form an ordering protocol. It
was model-checked in Murphi before its RTL was written, with one model of the
messages between the units and one of the compare-and-allocate pipeline cycle
by cycle. The models, their sizes and results are given in the Meltemi-HWB
protocol models. The design follows the decisions below, which the Meltemi-HWB
interface specification gives at the ports.

* The control, write, drain and lookup commands of a bank leave the top through
  one register stage each, so the bank acts on them in the order the table
  decided them.
* An entry is freed only when its last drain beat has left the port, its
  packet has ended and no lookup holds it. An empty unit is freed at its
  packet end unless its page is already accepted.
* A sector that fails its host CRC is abandoned at once, and the sectors a
  packet never wrote at its end, so no pending bit outlives its packet.
* Each journal entry holds its unit's slot, and the table entry holds the
  journal index. The head advance and the flush take an entry as live only
  when the two agree. The flush pointer steps past a freed head only while
  no flush read is under way, because a read's result is judged against the
  pointer a cycle later and would otherwise skip the next entry unread.
* The offered page is checked again for writes in progress and older copies,
  is locked against merges and joins until its acceptance reaches the table,
  and is never accepted twice. A command that meets the lock withdraws the
  offer (section 3.2).
* ``dr_req_ready`` stays low while an accepted transfer waits to start, so at
  most one waits behind the running one.
* A write does not start a sector that a lookup is reading. The write FIFO
  absorbs the wait.
* Lookups do not see a unit whose last beat has left the port. The data is
  with the fabric, and a hit on it could keep the entry from being freed or
  return a copy older than flash holds.
* A command that finds no free slot forces the bank's oldest page that is not
  accepted, full or not.

3.5 Bank ports
--------------

The top drives every bank through the port groups below. All of them are on
``core_clk``, and the bank registers every input at its edge. A handshake
takes place at an edge at which both valid and ready are high.

=========  =========  ============================================================
Group      Direction  Signals
=========  =========  ============================================================
``wr_``    in         ``wr_valid``, ``wr_slot[2:0]``, ``wr_addr[7:0]`` (sector in
                      bits [7:5], beat in [4:0]), ``wr_data[127:0]``,
                      ``wr_sector_end``, ``wr_crc[31:0]``
``ct_``    in         ``ct_valid``, ``ct_op[1:0]``, ``ct_slot[2:0]``,
                      ``ct_mask[7:0]``
``dc_``    in, out    ``dc_valid``, ``dc_ready`` (out), ``dc_slot[2:0]``,
                      ``dc_hold``
``do_``    out        ``do_valid``, ``do_data[127:0]``, ``do_sector[2:0]``,
                      ``do_sector_end``, ``do_unit_end``, ``do_crc[31:0]``,
                      ``do_poison``, ``do_written``
``lk_``    in, out    ``lk_valid``, ``lk_ready`` (out), ``lk_slot[2:0]``,
                      ``lk_sector[2:0]``, ``lk_hold``
``lo_``    out        ``lo_valid``, ``lo_data[127:0]``, ``lo_last``,
                      ``lo_poison``, ``lo_busy``
=========  =========  ============================================================

Each slot keeps three flags for each of its eight sectors: pending, written
and poison. The control messages on ``ct_`` set them as the table below
gives. A message changes the flags at the edge after it is taken, so a drain
or lookup command taken at the same edge does not see it. The top never makes
a sector of a slot pending from the handshake of the slot's drain command up
to its last beat, nor a sector that a lookup reads from the handshake up to
its last beat, and the bank does not define the outcome if that happens.

=======  ==========  ==========================================================
Code     Message     Effect on the slot
=======  ==========  ==========================================================
0        open        pending = ``ct_mask``, written and poison cleared
1        merge       the sectors in ``ct_mask`` become pending
2        abandon     the sectors in ``ct_mask`` are no longer pending
3        free        every flag cleared
=======  ==========  ==========================================================

A sector is written in 32 consecutive cycles with ``wr_valid`` high, beats 0
to 31 of one sector of one slot in order, and ``wr_sector_end`` and the
sector's CRC-32 on ``wr_crc`` with beat 31. The CRC is the host's sector CRC
(Meltemi-HWB interface specification, section 3.2) over the 32 beats. At the
sector end the sector stops being pending and becomes written, and one cycle
later its poison flag is set if ``wr_crc`` differs from the CRC of the data
written, and cleared otherwise. A sector end and a control message for one
slot at one edge take effect in that order, and so do the poison update and
a control message taken one edge after the sector end. An open or free taken
at the sector end's own edge is therefore followed by the poison update, which
leaves the sector poisoned and not written. The top never opens or frees a
slot while one of its sectors is being written.

A drain command reads the 256 beats of slot ``dc_slot`` in order and sends
them on ``do_``. The first beat leaves in the fourth cycle after the
handshake when nothing holds it. ``do_sector`` gives the beat's sector,
``do_sector_end`` marks beat 31 of each sector, and ``do_unit_end`` beat 255.
``do_crc`` holds the CRC-32 of the sector as read on its last beat and zero on
the others. ``do_written`` and ``do_poison`` carry the sector's flags on every
beat. A sector that is not written leaves as zero data with ``do_crc`` =
0xB2AA7578 on its last beat. The drain reads a pending sector only after its
sector end, so the sector's first beat leaves no earlier than the sixth cycle
after its sector-end beat on ``wr_``. A drain waits as long as its sector stays
pending, so the top abandons a sector that will not be written. A write beat
to the slot delays a drain read by a cycle. While ``dc_hold`` is high no
further read starts, and at most three beats leave after the first cycle in
which it is high.

The bank holds two drain commands, the unit being read and one waiting. A unit
counts as outstanding from the cycle after its handshake up to and including
the cycle of its ``do_unit_end`` beat. ``dc_ready`` is high only in cycles in
which at most two units are outstanding. The last beats of one unit can still
be on their way when the waiting unit starts, so three units can be
outstanding just after a handshake.

A lookup command reads the 32 beats of sector ``lk_sector`` of slot
``lk_slot`` and returns them on ``lo_``, with ``lo_last`` on beat 31 and the
sector's poison flag on ``lo_poison`` with every beat. The first beat leaves
in the fifth cycle after the handshake when nothing holds it. A pending
sector is read only after its sector end, so its first beat leaves no earlier
than the sixth cycle after the sector-end beat on ``wr_``. A write beat or a
drain read of the slot delays a lookup read by a cycle. While ``lk_hold`` is
high no further lookup read starts, and at most three beats leave after the
first cycle in which it is high. The bank takes one lookup at a time.
``lk_ready`` is low from the cycle after a handshake to the cycle before that
lookup's last beat. ``lo_busy`` is high from the second cycle after the
handshake up to the cycle before the last beat, and low otherwise, so the top
covers the first cycle after the handshake and the last beat itself.

Between beats, every ``do_`` and ``lo_`` output other than ``do_valid``,
``lo_valid`` and ``lo_busy`` holds the value it had with the last beat, since
the output registers are clock gated by the beats. After a reset these
outputs are not defined until the next beat.

The bank registers ``core_rst_n`` once, so its logic is reset at every edge
that follows an edge at which ``core_rst_n`` is low. Its outputs hold their
reset values from the second cycle after the first edge at which
``core_rst_n`` is low to the first cycle after the edge at which it is high
again, and ``dc_ready``, ``lk_ready``, ``do_valid``, ``lo_valid`` and
``lo_busy`` are low in that time. Reset clears every flag and drops every
read and beat in flight, and every command taken before the outputs reach
their reset values, including one taken in the first cycle of the reset.

4. Clocks and resets
====================

``core_clk`` (1.111 ns) and ``host_clk`` (2.222 ns) are asynchronous. The FIFO
is the only data crossing. ``pf_n``, both resets and the reset status of each
domain cross through ``hwb_sync2`` wrappers. Each reset-status synchronizer
resets to the value that means the other side is in reset, so ``wr_tready``
stays low from the edge at which the host logic enters reset until the core
is seen out of reset.

Each reset enters through ``hwb_reset_sync``, two plain flops of its own
clock that take both edges of the reset input. A reset that asserted
asynchronously would reach the synchronous reset logic and the clock-gate
enables between clock edges, and a register that must survive it, such as
the other side's FIFO pointer, could then capture a mixed value or see a
short clock pulse. No register has an asynchronous reset, and every register
is reset synchronously. The synchronized reset is ORed into every clock-gate
enable, so that gated registers see their reset and no control output is
unknown after it. One core synchronizer, with a single last flop, gates
every core port, so all core ports close in the same cycle. The crossing
check accepts no copy of a synchronizer's last flop that shares its first.

The FIFO pointers are reset only while both domains are in reset, so a Gray
pointer never jumps, and a reset of one side never replays or skips entries.
The host side alone decides that both domains are in reset, from its own
reset and the synchronized core status, and clears its pointers. The clear
crosses to the core through a synchronizer, and the core clears its own
pointers when it sees it. Each side deciding alone, from statuses that cross
at different times, cleared one side only when a host reset began just after
a core reset ended, and the core then replayed old packets. After a reset of
either domain the core drops its partial packet at the next packet-start flag,
or once the host is in reset and the FIFO is empty.

5. Test
=======

Scan chains are kept within one clock domain, and each bank brings its own four
chains to its ports. There are 22 chains at the top ports: 16 from the banks,
four on ``core_clk`` and two on ``host_clk`` at the top level. Clock gates use
the kit's ICG cell with its test enable on ``scan_en``. In the shift mode both
clocks run at 10 ns (100 MHz). The chains are stitched by location after the
first global placement, and chain lengths are balanced within each domain.

6. Memories
===========

Every SRAM is a kit macro behind a wrapper. The table below lists them.

======================  ===============  =====  ============  ==================
Macro                   Size (um)        Count  Area (um2)    Use
======================  ===============  =====  ============  ==================
``fakeram_256x64``      16.72 x 42.00    64     44,943.36     slots, two a slot
``fakeram_256x64``      16.72 x 42.00    1      702.24        journal
``fakeregfile_64x64``   8.36 x 28.00     4      936.32        FIFO, 64 bits each
total                                    69     46,581.92
======================  ===============  =====  ============  ==================

The release withdraws ``fakeram_256x128``, which held one slot per macro. The
build writes its own list of the kit's macros under the build folder without
that shape, so synthesis cannot map to it, and a check confirms that no
netlist at either level instances it.

Every SRAM has a simulation model of its own in ``tb/models``, with the
Liberty pin names and plain overwrite on write. These are used for RTL and
netlist runs alike, because the kit's models OR new data into old and the
register-file model has the wrong ports.

A CRC mismatch in the bank can only come from a fault inside the block, so
the register-file model can hold one for the testbench. With the plusarg
``+regfile_fault`` it stores the word 64'h5EC7_0B5D_C0DE_FA17 with bit 0
inverted. The host CRC is taken before the FIFO, so a sector that carries
this word reaches its bank with a good verdict and must be stored poisoned.
The ``errors`` run sets the plusarg to reach the poison bits of every slot.
Without it the model is a plain overwrite.

7. Floorplan
============

The outlines below are derived from the synthesized cell area, in the same
way as the floorplan scripts derive them. The planning estimate of 0.096 um2 a
cell is no longer used.

7.1 Bank
--------

The macros keep R0 or MY, because their pins are on M4 along one 42 um edge.
The two macros of a slot face each other across a 13.5 um channel, one MY and
one R0. Four such pairs stand along the north edge and four along the south
edge. The logic band between the rows holds the slot registers at the channel
ends, the write path and the read muxes. The table below derives the outline
from the synthesis of the bank after its timing rework (bank-place-2, kept
through bank-route-1).

==============================  ===============================  ============
Figure                          Arithmetic                       Value
==============================  ===============================  ============
macro area                      16 x 16.72 x 42.00               11,235.8 um2
cell area at synthesis          6,683 cells                      1,003 um2
core area at 52%                (11,235.8 + 1,003) / 0.52        23,536 um2
pair width                      2 x 16.72 + 13.5                 46.94 um
width                           4 x 46.94 + 3 x 0.5, on the      189.36 um
                                placement grid, up to the
                                0.048 um track
height                          23,536 / 189.36, up to whole     124.74 um
                                0.27 um rows 36 nm over a track
logic band                      124.74 - 2 x 42 - 2 x 2 (halo)   36.7 um
==============================  ===============================  ============

The first bank RTL synthesized to 10,785 cells and 1,632.6 um2 and gave
189.32 x 130.95 um (bank-place-1). The outline followed the smaller netlist.
The width is a whole number of M4 tracks, and the height ends 36 nm over one,
so that the top can place both bank columns and both mirrored rows on its
tracks with channels of exactly 12 um (section 7.2). Until top-route-8 the
outline was 189.32 x 124.47 um, and the channels came out at 12.04 and
12.01 um.

A slot channel carries the data, address and enables of both macros, 2 x 138
= 276 wires, vertically to the logic band. The table below compares its tracks
with the 8.56 um gap that two abutting pairs would leave, taking 70% of the
tracks on M3 (0.036 um pitch) and M5 (0.048 um pitch) as usable.

=============  ======  ======  ======  ======  =======
Channel        M3      M5      Usable  Wires   Use
=============  ======  ======  ======  ======  =======
8.56 um        237     178     291     276     95%
13.5 um        375     281     459     276     60%
=============  ======  ======  ======  ======  =======

Rows shorter than 14 um beside macros get no taps from the flow, so the slot
channels hold no cells. Hard blockages cover each channel row between its two
end taps.

The bank has 513 pins. Write, control and lookup pins are on the west edge and
drain pins on the east edge, both on M4 between the two macro rows, because
M1 to M4 are blocked over the macros. With 0.5 um of margin at each end the
span is 39.5 um, or 822 M4 tracks, of which every second one is used. The clock
pin is on M5 in the middle of the north edge. The pin counts are given below.

=====  ======================================================  =====  ===============
Edge   Pins                                                    Count  Tracks a pin
=====  ======================================================  =====  ===============
west   ``wr_`` 173, ``ct_`` 14, ``lk_`` 9, ``lo_`` 132,        338    2.4
       ``scan_`` 9, ``core_rst_n``
east   ``dc_`` 6, ``do_`` 168                                  174    4.7
north  ``core_clk``                                            1
=====  ======================================================  =====  ===============

7.2 Top
-------

The top has the banks in two rows of two, with channels of 12 um between them.
The south row is placed R0 and the north row MX, so that all four bank clock
pins face the middle channel. The regions are listed below.

===========  =============  ==========================================================
Region       Width          Contents
===========  =============  ==========================================================
west strip   49.97 um       FIFO macros in a column beside the ``wr_`` pins, journal
                            macro in the northwest corner, gearbox, hazard table,
                            lookup, sequencer, status, synchronizers
banks        2 x 189.36 um  bank 0 southwest, bank 1 southeast, bank 2 northwest,
                            bank 3 northeast
east strip   18.04 um       no region. The drain output registers are placed
                            freely (section 3.2).
south strip  25.25 um       what the aspect ratio leaves under the bank rows
===========  =============  ==========================================================

The table gives the intent, and placement is not bound to it. It lays the
hazard table out by bit along the middle channel between the bank rows, from
the west strip to the vertical channel (x = 0 to 296 um in top-route-17), and
section 8 gives the clock gates that follow from that.

The outline is derived below. The strips and banks set the width, the aspect
ratio sets the height, and the south strip takes the rest. These are the
figures of the top floorplan in top-route-9, on the bank outline of section
7.1. Top-place-1 and top-place-2 had the first bank and a south strip of
12.82 um.

==========================  =================================  ============
Figure                      Arithmetic                         Value
==========================  =================================  ============
width                       50 + 2 x 189.36 + 12 + 18, up to   458.73 um
                            the 0.054 um site
height                      458.73 / 1.6, up to whole rows     286.74 um
aspect ratio                                                   1.600:1
west strip                  50, down to the 0.048 um track     49.97 um
east strip                  458.73 - 49.97 - 2 x 189.36 - 12   18.04 um
bank rows                   2 x 124.74 + 12                    261.48 um
south strip                 286.74 - 261.48, on the track      25.25 um
outline                     458.73 x 286.74                    131,537 um2
banks                       4 x 189.36 x 124.74                72% of it
top macros                  4 x 234.08 + 702.24                1,639 um2
top cells at synthesis      about 35,000 cells                 6,022 um2
==========================  =================================  ============

Top signals cross the banks on M6 and M7. In the middle vertical channel the
pins of two banks meet within the 39.5 um pin span: 174 drain pins of the west
bank and 338 pins of the east bank, 512 wires against 822 M4 and 616 M6 tracks
in that span. Across the full height of a bank, M6 has 1,944 tracks for the
338 wires that cross bank 0 or 2. Repeaters in the 12 um channels need taps
placed by script.

7.3 Top pins
------------

The top has 810 pins. Pins on the west and east edges are on M4 and those on
the south edge on M5. The write pins and ``host_clk`` face the FIFO column and
the lookup pins lie between the FIFO column and the journal. The south pins
are spread along the whole south edge, and ``core_clk`` sits 2 um from the
southwest corner. The counts are given below.

=====  ==========================================================  =====
Edge   Pins                                                        Count
=====  ==========================================================  =====
west   ``wr_`` 323, ``rd_`` 174, ``host_clk``                      498
east   ``dr_`` 213                                                 213
south  ``st_`` 50, ``pf_n``, ``scan_`` 45, ``core_clk``,           99
       ``core_rst_n``, ``host_rst_n``
north  none                                                        0
=====  ==========================================================  =====

8. Clock tree
=============

``core_clk`` enters at the southwest corner, beside the PCIe PHY. The top tree
runs a trunk up the west strip to the middle channel and splits into an H to
the four bank clock pins, with equal wire to each. Insertion delay from the
pin to any register or SRAM clock pin, through the bank, must stay under
600 ps, and skew under 100 ps, both measured flat. The wire lengths are
estimated below.

=============================  ===========================  =========
Segment                        Arithmetic                   Length
=============================  ===========================  =========
trunk to the middle channel    25.25 + 124.74 + 12 / 2      156 um
across to the H centre         245.3 - 20                   225 um
H branch to a bank pin         (346.0 - 144.6) / 2, plus 6  107 um
bank pin to farthest sink      94.7 + 124.74                219 um
longest path (est.)                                         707 um
=============================  ===========================  =========

The trunk runs at x = 20 um, over the column of FIFO register files (14.0 to
22.4 um), and detailed placement sets the trunk buffers that fall on a
register file beside it. The H centre lies in the vertical channel between
the bank columns (x = 245.3 um). The top's own registers in the west strip
sit next to the trunk, so their branches are delayed to balance with the bank
sinks. The tree builder
is bounded by the skew limit rather than left to trade skew for slack.
``host_clk`` drives the host side of the FIFO in the west strip only.

The hazard table's clock is gated by entry, while placement lays the table
out by bit, so the 52 registers of one entry lie along the whole middle
channel. Behind a single gate such a branch put the gate's clock pin 290 ps
ahead of its registers, and the entry's write enable lost that much of the
cycle. After global placement every clock gate whose registers lie more than
60 um apart is therefore copied into each group of them that fits a 60 um
square, with the same clock, enable and test enable, and each gate is placed
at the centre of its group. The top's 58 gates gained 141 copies in
top-route-17, and the gates' clock pins then came 94 to 145 ps ahead of
their registers at global route. The ECO stage splits a leaf net of the
routed trees whose register pins see more than 60 ps of slew at SS, so that
they stay under sign-off's 60 ps at TT.

9. Power
========

The supply is an M8 and M9 mesh of 2.0 um straps fed from bumps, with M9
pairs every 10.8 um. Each bank row gets M8 landing rows of each net near both
bank edges and at every sixth of the bank height between them, laid out in
bank coordinates so that all four banks land alike. Every bank M5 strap is
therefore joined to the mesh by seven via stacks a net, at most 20.7 um
apart. A stack from M5 to M8 holds its cuts to seven rows (three in the
channels), so that its M6 and M7 pads stay under the 0.64 um maximum width on
M6. M6 and M7 straps of 0.544 um stand only in the west and east strips,
where the top's cells and memories are, and leave M6 and M7 over the banks
and in the channels to signals. The FIFO register files and the journal get
M5 straps of their own every 1.344 um. The bumps of each rail stand about
43.2 um apart, where an M9 strap of the rail crosses every second M8 landing
row.

The static IR drop limit of 3% of the supply is shared between the levels,
because their drops add: 2% at the top and 1% in the bank. The bank's own drop
is measured from sources on M5 at the top's via-stack positions, so that the
drop along its straps between landings is counted. Each macro is taken at
2.0 mW, 32 mW a bank and 138 mW in all, and the cells at the activity of the
sustained testbench run.

10. Timing
==========

The targets are listed below.

====================  =======================================================
Item                  Target
====================  =======================================================
``core_clk``          1.111 ns, setup at SS 0.63 V 100 C
``host_clk``          2.222 ns, asynchronous to ``core_clk``
hold                  at SS and at FF
scan shift            10 ns on both clocks
setup uncertainty     33 ps on ``core_clk``, 67 ps on ``host_clk``
hold uncertainty      8 ps
modes                 ``func`` and ``shift``
OCV                   5% at sign-off, with extracted parasitics
====================  =======================================================

The port budgets are external delays in the ``func`` mode. The time left
inside is the period less the budget and the setup uncertainty. Every port
listed is registered next to its pins.

=========  =========  ===========  =========  =============
Ports      Clock      Input        Output     Left inside
=========  =========  ===========  =========  =============
``wr_``    host_clk   1.000 ns                1.155 ns
``rd_``    core_clk   0.445 ns     0.445 ns   0.633 ns
``dr_``    core_clk   0.610 ns     0.610 ns   0.468 ns
``st_``    core_clk                0.500 ns   0.578 ns
=========  =========  ===========  =========  =============

``pf_n`` and the resets are asynchronous and end in synchronizers. Paths into
the first flop of a synchronizer are cut, because the second flop resolves
them. The Gray pointers get a maximum delay of one ``core_clk`` period, data
path only, so that their bits arrive within one cycle of each other. The FIFO
data is read only after its pointer has crossed and needs no constraint of its
own.

11. Layers and cells
====================

The routing layers are listed below.

=========  ============  ==================================
Level      Signals       Supply
=========  ============  ==================================
bank       M1 to M5      M5 straps, the bank's supply pins
top        M1 to M7      M8 and M9 mesh
=========  ============  ==================================

SLVT cells may be at most 32% of the cells at each level. LVT and RVT are
unrestricted.

12. Budgets
===========

The budgets are listed below. The cell figures of the plan are estimates
(est.), and the counts are those of the synthesized netlists before scan,
taps and repair.

======================  ======================  =====================================
Figure                  Target                  Basis
======================  ======================  =====================================
cells                   bank 25,000 (est.)      ceiling 50,000 a bank
cells                   top 17,000 (est.)       ceiling 34,000
cells                   117,000 in all (est.)   4 x 25,000 + 17,000
macros                  69                      16 a bank, 5 at the top
rate                    256 cycles a unit       one 128-bit beat a core cycle in and
                                                out (``in_cycles_per_unit``,
                                                ``out_cycles_per_unit``)
drain latency           8 cycles                ``drain_latency_cycles``
SLVT                    at most 32% of cells    own script
IR drop                 2% top, 1% bank
======================  ======================  =====================================

The cell counts at synthesis are compared with the estimates below.

=========  ===========  ==================  ============================  ====================
Level      Estimate     First synthesis     Now                           Record
=========  ===========  ==================  ============================  ====================
hwb_bank   25,000       10,785              6,683 (after timing rework)   synthesis-1,
                                                                          bank-place-2
hwb_top    17,000       41,513              about 35,000                  synthesis-1,
                                                                          top-place-6
in all     117,000      84,653              about 62,000
=========  ===========  ==================  ============================  ====================

The split differs from the estimate because the bank holds no page logic. The
page state and the hazard table, both in flops, sit at the top, together with
the host FIFO's 256-bit datapath and the drain buffer. The top therefore
stands above the sign-off ceiling of 34,000 cells, and the bank far below its
own. No logic is added to reach a size.

``UNITS`` stays at 32. The 69 macros of the requirements follow from it: 8
slots a bank of 2 macros each, 64 in the banks and 5 at the top. Any other
value in the allowed range of 24 to 36 changes the macro count (36 gives 9
slots and 18 macros a bank, 77 in all), while the rate does not depend on it.
