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
``hwb_lookup``         core        lookup requests, response mux from the
                                   banks
``hwb_sequencer``      core        page readiness and age, drain choice,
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
=====================  ===========================================================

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

A drain request reaches the first output beat through eight registers. The
table below counts from the edge at which the port handshake takes place.

====  ==============================================  ==================
Edge  Register                                        Place
====  ==============================================  ==================
0     request register, beside the ``dr_`` pins        east strip
1     drain command register, from the choice          west strip
      register, and draining marks in the table
2     bank input register (``dc_``)                    bank, east edge
3     slot address register                            bank, channel end
4     SRAM read                                        slot macros
5     slot mux register with CRC regeneration          bank logic band
6     drain mux register, 4:1 over the banks           east strip
7     output register, ``dr_valid`` rises              east strip
8     first beat transferred                           port
====  ==============================================  ==================

The sequencer's choice is registered every cycle. ``dr_req_ready`` is driven
from a register in the east strip and follows the rule of the Meltemi-HWB
interface specification, section 6.1, so consecutive pages leave without a
gap.

Because the table learns of an acceptance one cycle after the handshake, a
merge into the offered page could otherwise meet the acceptance. When a
command hits a unit of the page offered on ``dr_req_ready``, ``dr_req_ready``
falls at the next edge and the command is held for two cycles, until no
acceptance can still be on its way. It then merges if the page was not taken
and allocates a newer copy if it was. The merge thus wins whenever the page
is not yet accepted, and a unit is never drained with a write in progress.

A page may start once its first three units are complete and its fourth is
allocated to a full-unit write. The drain reaches the fourth unit 768 cycles
later and reads each of its sectors after that sector is written. Without this,
two streams that share a bank fill all eight slots, and the next write waits
for a slot to be read out. The drain buffer in the east strip holds the beats
in flight when ``dr_ready`` falls, and ``dc_hold`` stops new reads while it is
nearly full.

3.3 Lookup path
---------------

A lookup goes from the ``rd_`` pins to the table's second compare port, which
picks the newest copy that holds the sector. The read command goes to the
bank's ``lk_`` port, and the 32 beats return on ``lo_`` through the lookup mux
to the response register. ``lo_busy`` keeps the entry from being freed while
the bank holds or runs the read.

4. Clocks and resets
====================

``core_clk`` (1.111 ns) and ``host_clk`` (2.222 ns) are asynchronous. The FIFO
is the only data crossing. ``pf_n``, both resets and the reset status of each
domain cross through ``hwb_sync2`` wrappers. Each reset-status synchronizer
resets to the value that means the other side is in reset, so ``wr_tready``
stays low from the first edge of a host reset until the core is seen out of
reset.

Each reset enters through ``hwb_reset_sync``, which asserts asynchronously and
releases after two edges of its clock. The synchronizers are the only
registers with an asynchronous reset, because no ASAP7 scan flop has one.
Every other register is reset synchronously. The synchronized reset is ORed
into every clock-gate enable, so that gated registers see their reset and no
control output is unknown after it.

The FIFO pointers are reset only while both domains are in reset, so a Gray
pointer never jumps, and a reset of one side never replays or skips entries.
After a reset of either domain the core drops its partial packet at the next
packet-start flag, or once the host is in reset and the FIFO is empty.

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

7. Floorplan
============

Figures marked (est.) rest on the cell estimate of 0.096 um2 a cell and are
replaced by those of the first synthesis.

7.1 Bank
--------

The macros keep R0 or MY, because their pins are on M4 along one 42 um edge.
The two macros of a slot face each other across a 13.5 um channel, one MY and
one R0. Four such pairs stand along the north edge and four along the south
edge. The logic band between the rows holds the slot registers at the channel
ends, the write path, the read muxes and the page logic. The table below
derives the outline.

==============================  ===============================  ============
Figure                          Arithmetic                       Value
==============================  ===============================  ============
macro area                      16 x 16.72 x 42.00               11,236 um2
cell area (est.)                25,000 x 0.096                   2,400 um2
core area at 52%                (11,236 + 2,400) / 0.52          26,223 um2
pair width                      2 x 16.72 + 13.5                 46.94 um
width, 1.08 um between pairs    4 x 46.94 + 3 x 1.08             191.0 um
height (est.)                   26,223 / 191.0, to whole rows    137.4 um
logic band (est.)               137.4 - 2 x 42                   53.4 um
==============================  ===============================  ============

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
channels hold no cells unless taps are placed there by script.

The bank has 513 pins. Write, control and lookup pins are on the west edge and
drain pins on the east edge, both on M4 within the logic band, because M1 to
M4 are blocked over the macros. Leaving 2 um of row halo and 2 um of margin at
each end of the band gives a pin span of 45.4 um, or 946 M4 tracks (est.). The
clock pin is on M5 in the middle of the north edge. The pin counts are given
below.

=====  ======================================================  =====  ===============
Edge   Pins                                                    Count  Tracks a pin
=====  ======================================================  =====  ===============
west   ``wr_`` 173, ``ct_`` 14, ``lk_`` 9, ``lo_`` 132,        338    2.8 (est.)
       ``scan_`` 9, ``core_rst_n``
east   ``dc_`` 6, ``do_`` 168                                  174    5.4 (est.)
north  ``core_clk``                                            1
=====  ======================================================  =====  ===============

7.2 Top
-------

The top is about 1.6:1, with the banks in two rows of two and channels of 12 um
between them. The south row is placed R0 and the north row MX, so that all four
bank clock pins face the middle channel. The regions are listed below.

===========  =========  ============================================================
Region       Width      Contents
===========  =========  ============================================================
west strip   50 um      FIFO macros in a column beside the ``wr_`` pins (MY, pins
                        facing east), gearbox, hazard table as one compact block,
                        lookup, sequencer, journal macro, status, synchronizers
banks        2 x 191    bank 0 southwest, bank 1 southeast, bank 2 northwest,
                        bank 3 northeast
east strip   20 um      drain request register, drain mux, drain buffer and
                        output registers beside the ``dr_`` pins
===========  =========  ============================================================

The outline is derived below. The strips need 70 um together, slightly more
than a ratio of exactly 1.6 leaves, so the top is 1.62:1.

==========================  ===============================  ============
Figure                      Arithmetic                       Value
==========================  ===============================  ============
height (est.)               2 x 137.4 + 12                   286.9 um
width at 1.6:1              1.6 x 286.9                      459.0 um
strips together             459.0 - (2 x 191 + 12)           65.0 um
east strip                  at least 18 (taps), chosen       20 um
width                       50 + 2 x 191 + 12 + 20           464 um
outline (est.)              464 x 286.9, 1.62:1              133,100 um2
banks                       4 x 191 x 137.4                  79% of it
top macros                  4 x 234.08 + 702.24              1,639 um2
top cells (est.)            17,000 x 0.096                   1,632 um2
==========================  ===============================  ============

Top signals cross the banks on M6 and M7. In the middle vertical channel the
pins of two banks meet within the 45.4 um pin span: 174 drain pins of the west
bank and 338 pins of the east bank, 512 wires against 946 M4 and 709 M6 tracks
in that span. Across the full height of a bank, M6 has 2,147 tracks for the 338
wires that cross bank 0 or 2. Repeaters in the 12 um
channels need taps placed by script.

7.3 Top pins
------------

The top has 810 pins. Pins on the west and east edges are on M6 and those on
the south edge on M7, above the banks' layers. The south pins sit within the
west strip. The counts are given below.

=====  ==========================================================  =====
Edge   Pins                                                        Count
=====  ==========================================================  =====
west   ``wr_`` 323, ``rd_`` 174, ``host_clk``                      498
east   ``dr_`` 213                                                 213
south  ``st_`` 50, ``pf_n``, ``scan_`` 45, ``core_clk`` at the     99
       west end, ``core_rst_n``, ``host_rst_n``
north  none                                                        0
=====  ==========================================================  =====

On the west edge 498 pins use one M6 track in 9 (4,482 tracks over 286.9 um).
On the south edge 99 pins use one M7 track in 7 of the 781 under the west
strip.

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
trunk to the middle channel    137.4 + 12 / 2               143 um
across to the H centre         247 - 25                     222 um
H branch to a bank pin         (348.5 - 145.5) / 2, plus 6  108 um
bank pin to farthest sink      95.5 + 137.4                 233 um
longest path (est.)                                         706 um
=============================  ===========================  =========

The trunk runs at x = 25 um, in the middle of the west strip, and the H centre
lies in the vertical channel between the bank columns (x = 247 um). The top's own registers in the west strip sit next to the trunk,
so their branches are delayed to balance with the bank sinks. The tree builder
is bounded by the skew limit rather than left to trade skew for slack.
``host_clk`` drives the host side of the FIFO in the west strip only.

9. Power
========

The supply is an M8 and M9 mesh fed from bumps. Over the banks it is joined to
the banks' M5 straps by via stacks at most 25 um apart along every strap, so a
137.4 um strap has at least six landings for each net.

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

The budgets are listed below. Cell counts are estimates and are counted at the
first synthesis.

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
