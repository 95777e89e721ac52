=====================================
Meltemi-HWB interface specification
=====================================

1. Design
=========

Meltemi-HWB (level ``hwb_top``) stages host writes for a DRAM-less SSD
controller. Host packets enter on a 256-bit AXI4-Stream port on ``host_clk``
and cross a 64-entry FIFO into the ``core_clk`` domain. A 32-entry hazard table
maps each buffered 4 KiB unit, named by its 36-bit LBA tag, to one of 32 slots
in four banks of eight. Writes to a buffered unit merge into it. Units of one
host stream are gathered into 16 KiB pages, which leave through a 128-bit drain
port to the flash channel fabric. A lookup port returns buffered sectors to
host reads. On power fail every buffered unit is drained in acknowledge order.

The following terms are used throughout.

=================  ============================================================
Term               Meaning
=================  ============================================================
unit               4 KiB of one LBA tag, 8 sectors of 512 bytes
sector             512 bytes, 16 host beats or 32 core beats
page               up to 4 units of one stream in one bank
host beat          one 256-bit transfer on the write stream
core beat          one 128-bit transfer on the lookup or drain port
core cycle         one period of ``core_clk``
copy               a table entry holding a tag. One tag can have two copies
                   when a newer one is allocated while the older is closed.
=================  ============================================================

Every valid/ready pair follows the AXI4-Stream rules. A transfer takes place
at a rising clock edge at which both are high. A source that raises valid
holds it and its payload unchanged until the transfer. The sink may make ready
depend on valid. The sizes in this document are those of ``rtl/hwb_pkg.sv``
with ``UNITS`` = 32.

2. Clocks and resets
====================

The two clocks are asynchronous to each other. The port table below lists the
clock and reset inputs.

==============  ====  =====  =========  =====================================
Port            Dir   Width  Clock      Meaning
==============  ====  =====  =========  =====================================
``core_clk``    in    1                 core clock, 1.111 ns (900 MHz)
``host_clk``    in    1                 host clock, 2.222 ns (450 MHz)
``core_rst_n``  in    1      async      core reset, active low
``host_rst_n``  in    1      async      host reset, active low
``pf_n``        in    1      async      power fail, active low
==============  ====  =====  =========  =====================================

Both edges of a reset input pass a two-flop synchronizer of its own clock,
so the logic sees a reset change only at a clock edge. The logic enters reset
at the second rising edge of its clock after the input falls and leaves it at
the second edge after the input rises, or at the third edge when the input
changes within an edge's setup and hold window. Registers clear at the edge
after that, and the banks one edge later. The clock must therefore run while
the reset is low. Each reset must be held low for at least 8 cycles of each
clock, so that the other domain sees it and drops its partial packet before
it ends. A reset of both domains must hold both inputs low together for at
least 8 ``host_clk`` cycles, because the FIFO pointers are reset only while
both domains are in reset. In scan shift both clocks run at 10 ns.

No port accepts a transfer while the logic behind it is in reset. The
``wr_tready``, ``rd_req_ready`` and ``dr_req_ready`` outputs are low, and
``rd_rsp_valid``, ``dr_valid`` and ``st_ack_valid`` are low, as section 10
gives in detail. A transfer offered in the first cycle in which the ready
output is high is taken normally.

3. Write stream
===============

The write stream is an AXI4-Stream sink on ``host_clk``. A packet is the
sequence of beats up to and including the beat with ``wr_tlast``. Its ports
are listed below.

==============  ====  =====  =====  ==========================================
Port            Dir   Width  Clock  Meaning
==============  ====  =====  =====  ==========================================
``wr_tvalid``   in    1      host   beat valid
``wr_tready``   out   1      host   beat accepted
``wr_tdata``    in    256    host   data
``wr_tuser``    in    64     host   command on a packet's first beat, sector
                                    CRC-32 on a sector's last beat
``wr_tlast``    in    1      host   last beat of the packet
==============  ====  =====  =====  ==========================================

``wr_tready`` is low while the host domain is in reset, while the host side
sees the core domain in reset, and while the FIFO is full. The host side sees
a core reset at most 6 ``host_clk`` edges after ``core_rst_n`` falls.
``wr_tready`` rises at the earliest 12 ``host_clk`` edges after
``host_rst_n`` rises at the end of a reset of both domains, and not before
the host side sees the core out of reset. It may also fall after a power
fail (section 9), which the host must not rely on.

3.1 Command
-----------

The first beat of every packet carries the command in ``wr_tuser``, with the
fields below.

=========  ========  =========================================================
Bits       Field     Meaning
=========  ========  =========================================================
[3:0]      opcode    1 WRITE, 2 CONFIG. Every other value is a framing error.
[6:4]      stream    host stream, 0 to 7
[42:7]     tag       LBA tag of the 4 KiB unit
[50:43]    mask      WRITE: bit s set means sector s is in the packet
[58:51]    id        write id, returned with the acknowledgement
[63:59]              zero, ignored
=========  ========  =========================================================

3.2 Write data
--------------

A WRITE packet carries 16 host beats for every set mask bit, in ascending
sector order. The command beat is also the first data beat. On the last beat
of every sector, ``wr_tuser[31:0]`` holds that sector's CRC-32, and
``wr_tuser[63:32]`` is ignored. A full 4 KiB write is therefore exactly
128 host beats, and a one-sector write is 16 beats with the command on beat 0
and the CRC on beat 15. ``wr_tlast`` must be on the last beat of the last
sector. ``wr_tuser`` is ignored on all other beats.

Bytes are ordered as follows. Within a 128-bit core beat, byte k is bits
[8k+7:8k], and byte 0 comes first. Host beat bits [127:0] form the first core
beat and bits [255:128] the second. Host beat h of a sector (h = 0 to 15)
therefore holds sector bytes 32h to 32h+31, with byte 32h+k in
``wr_tdata[8k+7:8k]``. Core beat b of a sector on ``rd_rsp_data`` or
``dr_data`` holds bytes 16b to 16b+15 in the same way.

The sector CRC is CRC-32/ISO-HDLC over the 512 bytes in the order above:
polynomial 0x04C11DB7 (0xEDB88320 reflected), initial value 0xFFFFFFFF, input
and output reflected, final XOR 0xFFFFFFFF. This is the CRC-32 of zlib and
Ethernet. Its check value for the ASCII string ``123456789`` is 0xCBF43926.
The CRC of 512 zero bytes is 0xB2AA7578, and that of bytes 0, 1, ..., 255
sent twice is 0x1C613576. The CRC is checked on the host side as the sector
enters the FIFO.

3.3 Configuration packet
------------------------

A CONFIG packet is exactly one beat, with ``wr_tlast`` set. Its
``wr_tdata[39:0]`` is written to the configuration registers of section 4,
and the other bits, together with the stream, tag and mask fields, are ignored.
A configuration applies to every command that follows it in packet order.
A CONFIG packet longer than one beat is a framing error and changes nothing.

3.4 Acknowledgement
-------------------

Every packet that is processed, whether WRITE, CONFIG or dropped for a framing
error, gives exactly one ``st_ack_valid`` pulse of one core cycle. The pulse
comes after the packet's last sector has been written into its bank or
discarded, and pulses come in packet order. ``st_ack_id`` returns the id field
of the command, and ``st_ack_error`` is set when any sector of the packet was
discarded or the packet had a framing error. There is no ready. A packet cut
short by a power fail or a reset is never acknowledged (sections 9 and 10).

3.5 Errors
----------

The write stream recovers from each of the errors below at the next packet
start. In every case the good sectors that were complete are written and
merged, the acknowledgement has ``st_ack_error`` = 1, and the packet counts
once in ``st_frame_errors`` for a framing error or once per sector in
``st_crc_errors`` for a CRC mismatch.

=====================  =====================================================
Error                  Outcome
=====================  =====================================================
CRC mismatch           The sector is discarded and the buffered data of that
                       sector is unchanged. The packet continues.
early ``wr_tlast``     The sector in progress is discarded and the remaining
                       mask sectors are abandoned (never written). A tlast on
                       a sector's last beat ends that sector normally.
late ``wr_tlast``      ``wr_tlast`` is missing on the expected last beat. The
                       sectors up to that beat stand, and the beats after it
                       up to and including ``wr_tlast`` are accepted and
                       dropped.
bad opcode             The packet is accepted and dropped up to
                       ``wr_tlast``.
WRITE with mask 0      As a bad opcode.
long CONFIG            As a bad opcode. The configuration is unchanged.
=====================  =====================================================

A WRITE whose sectors all fail leaves a new unit empty, and that unit is freed
at its packet end without being drained. The exception is the fourth unit of a
page that was already accepted for drain (section 6.2). That unit is sent with
``sector_valid`` = 0 on every sector and freed after its last beat.

4. Configuration registers
==========================

The configuration registers can be written only by a CONFIG packet and cannot
be read back. Core reset sets them to the values below.

==========  ============  ======  ==========  ===================================
Register    Config bits   Width   Reset       Meaning
==========  ============  ======  ==========  ===================================
stream map  [15:0]        16      0xE4E4      bank of stream s in bits
                                              [2s+1:2s]. Reset maps stream s to
                                              bank s mod 4.
age limit   [31:16]       16      64          page age limit in units of 256
                                              core cycles (64 is 16,384
                                              cycles). 0 turns age drains off.
threshold   [39:32]       8       240         journal entries in use at or
                                              above which the unit at the
                                              journal head is forced to drain.
                                              0 means 240.
==========  ============  ======  ==========  ===================================

A change of a stream's bank closes that stream's open page to new units. The
page then drains as a partial page (section 5.2). A CONFIG packet that leaves
a stream's bank unchanged does not close its page. A new age limit applies to
every page from the time it is written.

5. Buffering
============

5.1 Hazard table
----------------

The hazard table has 32 entries. Entry e lives in bank e/8, slot e mod 8, so
the banks hold the entries 0 to 7, 8 to 15, 16 to 23 and 24 to 31. An entry is
open to merges unless it is closed. An entry is closed when its page has been
accepted for drain or forced to drain (section 5.3), and it stays closed until
it is freed.

Each WRITE command compares its tag with every valid open entry, whatever
the stream. On a hit the write merges into that entry, which keeps its own
stream and page. On a miss the write takes the lowest free slot of the bank
that the stream map gives for the command's stream, and a free journal entry.
The tag compare, the hit reduction, the choice between merge and allocation
and the entry write take one core cycle, and the next command sees the result.
Two packets to a new tag in a row therefore make one unit.

A sector enters the entry's mask when it completes with a good CRC. Only one
packet is written at a time, in packet order. A unit is complete when its mask
is 0xFF and no write to it is in progress. A command that hits an entry whose
previous write is still in progress waits until that packet has ended.

An entry is freed, and ``st_free_units`` counts it, only when all of the
following hold:

* its last drain beat has been transferred (section 6.2), or it was never
  drained and its mask is 0 at its packet end (section 3.5),
* its packet has ended, so no write to it is in progress,
* no lookup holds it (section 7).

The fourth unit of a page drained early can send its last beat before its
packet ends, and it then stays valid until the packet end.

A write to a tag whose only copy is closed allocates a newer copy of the tag.
The rules for two copies are in section 11 (R14).

A command that misses waits, holding every packet behind it, while the
stream's bank has no free slot or the journal has no free entry. The write
stream then fills the FIFO and ``wr_tready`` falls. The forced drains of
section 5.3 end the wait once the drain port takes requests.

5.2 Pages and drain eligibility
-------------------------------

A page holds up to four units of one stream in one bank, in allocation order.
Each stream has at most one open page, in its mapped bank. A unit allocated for
the stream joins that page. A page with four units is full and a fifth unit
starts a new page.

A page is eligible for drain when one of the conditions below holds and none
of its units has an older copy of its tag still buffered.

==========  ===============================================================
Condition   Rule
==========  ===============================================================
ready       The page is full, units 0 to 2 are complete, and unit 3 is
            complete or has a write in progress whose mask is 0xFF.
aged        Its age exceeds the age limit (see below), and no unit has a
            write in progress.
forced      The page was forced (section 5.3) and no unit has a write in
            progress.
remapped    The page was closed by a change of the stream map, and no unit has
            a write in progress.
==========  ===============================================================

The age of a page is counted in ticks of 256 core cycles from the tick in
which its first unit was allocated, and the pages are checked one at a time
in a scan of at most 128 cycles. A page therefore becomes aged no earlier than
``limit`` x 256 + 1 core cycles and no later than (``limit`` + 1) x 256 + 128
core cycles after that allocation. With the limit at 1 the window is 257 to
640 cycles, and at the reset value of 64 it is 16,385 to 16,768 cycles.

Forced pages are chosen first, then the eligible page whose first unit was
allocated earliest. A ready page may therefore start while a full-unit write
into its fourth unit is still in progress (section 6.2). A page that is aged,
forced or remapped and not also ready starts only when none of its units has a
write in progress.

The choice is registered, so it is one cycle old. The page is therefore checked
again, with all the conditions above, in the cycle before it is offered on
``dr_req_ready``. From that cycle until its acceptance has reached the table,
no write merges into the page and no unit joins it (section 11). A page that
has been accepted is never offered again.

5.3 Forced drains
-----------------

A page is forced in two cases. When a command waits for a slot, the oldest
page of the bank that is not yet accepted for drain is forced, whether it is
full or not. When the journal holds at least the threshold number of entries,
the page holding the unit at the journal head is forced. A forced page is
closed to merges at once and to new units.

The journal has 256 entries, written in allocation order, one for each
allocated unit. Each entry names the unit's slot, and the table entry of that
slot keeps the journal index it was allocated with. A journal entry is live
while that table entry is valid and holds the same index. Its slot may meanwhile
have been freed and taken by a later unit, which has an index of its own. The
head passes dead entries only, so an entry is in use from its allocation until
it and every entry ahead of it are dead. The threshold counts the entries in
use. A command waits for a journal entry only when all 256 are in use.

6. Drain port
=============

The drain port sends pages to the flash channel fabric on ``core_clk``. Its
ports are listed below.

================  ====  =====  =====  ==========================================
Port              Dir   Width  Clock  Meaning
================  ====  =====  =====  ==========================================
``dr_req_valid``  in    1      core   fabric requests one transfer
``dr_req_ready``  out   1      core   request accepted
``dr_valid``      out   1      core   beat valid
``dr_ready``      in    1      core   beat accepted
``dr_data``       out   128    core   sector data, byte order of section 3.2
``dr_user``       out   80     core   sideband (section 6.4)
``dr_last``       out   1      core   last beat of the transfer
================  ====  =====  =====  ==========================================

6.1 Requests
------------

Each accepted request starts exactly one transfer. ``dr_req_ready`` is high
only while the core is out of reset, an eligible page is offered (section 5.2),
and either no transfer is running or the running transfer has at most seven
beats still to send after the current edge. A transfer counts as running from
its acceptance to its last beat, so ``dr_req_ready`` is low while an accepted
transfer waits to start, and at most one accepted transfer waits behind the
one that is sending. ``dr_req_ready`` is also low for the two cycles after
every handshake. At acceptance the page's units are closed and marked
draining. The fabric may keep ``dr_req_valid`` high continuously.

``dr_req_ready`` can fall without a handshake. The offer is withdrawn for at
least one cycle when a write command meets the offered page (section 11).

6.2 Transfers
-------------

A transfer sends the page's units in allocation order, 256 beats each. Every
unit sends all eight sectors in sector order, 32 beats each, so a full page is
1,024 beats and a partial page 256, 512 or 768. ``dr_last`` is set on the last
beat of the transfer. Transfers follow each other in acceptance order and never
overlap.

A sector that was never written (not in the mask) is sent with zero data and
``dr_user[77]`` = 0. Inside a transfer ``dr_valid`` can be low only while a
sector of the page's fourth unit is pending, and in the 8 cycles after a
cycle in which ``dr_ready`` was low.

A page that started while its fourth unit was being written reads each sector
of that unit only after the sector is written. Each sector of that unit is
then pending, written or abandoned. The transfer waits only for pending
sectors. A sector that will never be written is abandoned. It is sent with
``dr_user[77]`` = 0 and zero data unless the unit already held it, and then
with its buffered data. A sector that fails its host CRC is abandoned as
soon as it is discarded, and the sectors that a packet never wrote (early
tlast, power fail, host reset) at its packet end. No sector stays pending after its packet
has ended. If every sector fails in a unit that held no data, the unit is
sent with ``dr_user[77]`` = 0 on all of them.

A unit's entry is freed only after its last beat has been transferred and
its packet has ended (section 5.1). The transfer itself never waits for the
packet end.

6.3 Drain latency
-----------------

Count the rising edge at which a request is accepted as cycle 0. While
``dr_ready`` is high from that edge on, the transfer's first beat has
``dr_valid`` high at cycle 8 or earlier. When the previous transfer is still
running, its remaining beats leave first. If its last beat leaves at cycle 6
or later, the first beat of the new transfer follows that last beat with no
idle cycle. A request taken later than that, when the offer or the fabric
came late, has its first beat at the cycle given below, and the port idles
in between.

As built, the first beat of a transfer taken while no other is sending is
transferred at edge 6. It is transferred at edge 7 when the page's first unit
lies in another bank than the unit ahead of it and waits for that unit's last
reads, which keeps the two banks' beats apart at the drain mux.

6.4 Sideband
------------

Every beat carries the ``dr_user`` fields below.

===========  ============  =====================================================
Bits         Field         Meaning
===========  ============  =====================================================
[35:0]       tag           tag of the unit
[38:36]      stream        stream of the unit (the stream that allocated it)
[41:39]      sector        sector of the beat
[43:42]      unit          unit index within the transfer, 0 to 3
[75:44]      crc           CRC-32 of the sector's 512 bytes as sent, on the
                           sector's last beat, zero on other beats
[76]         poison        the sector failed the bank's own CRC check
[77]         sector_valid  the sector was written. Its data is zero when 0.
[78]         flush         power-fail flush transfer
[79]         unit_end      last beat of a unit
===========  ============  =====================================================

The crc field is regenerated from the data read out of the bank. For a sector
with ``sector_valid`` = 0 it is 0xB2AA7578, the CRC of 512 zero bytes. The
poison and sector_valid bits are the same on every beat of a sector.

7. Lookup port
==============

The lookup port returns one buffered sector to a host read, on ``core_clk``.
Its ports are listed below.

=================  ====  =====  =====  ========================================
Port               Dir   Width  Clock  Meaning
=================  ====  =====  =====  ========================================
``rd_req_valid``   in    1      core   lookup request
``rd_req_ready``   out   1      core   request accepted
``rd_req_tag``     in    36     core   LBA tag
``rd_req_sector``  in    3      core   sector within the unit
``rd_rsp_valid``   out   1      core   response beat valid
``rd_rsp_ready``   in    1      core   response beat accepted
``rd_rsp_hit``     out   1      core   sector found
``rd_rsp_poison``  out   1      core   sector failed the bank's own CRC check
``rd_rsp_data``    out   128    core   data, byte order of section 3.2
``rd_rsp_last``    out   1      core   last beat of the response
=================  ====  =====  =====  ========================================

One lookup is handled at a time. ``rd_req_ready`` is low from the acceptance
of a request until the last beat of its response has been transferred, and
while the core is in reset.

A lookup hits when a valid entry with the tag has the sector in its mask and
the drain of that entry has not ended, that is, its last drain beat has not
been transferred. When two copies hold the tag, the newest copy whose mask has
the sector answers. A hit returns the sector's 32 beats in order, with
``rd_rsp_hit`` = 1, ``rd_rsp_poison`` equal to the sector's poison bit on every
beat, and ``rd_rsp_last`` on beat 31. A miss returns one beat with
``rd_rsp_hit`` = 0, ``rd_rsp_poison`` = 0, zero data and ``rd_rsp_last`` = 1.

A lookup accepted at or after the edge at which a unit's last drain beat is
transferred does not see that unit, and misses unless a newer copy holds the
sector. A lookup of a sector that the unit holds, accepted before that edge,
hits. The data of a drained unit is
with the fabric, so the host read must then be served from flash. The system
must make data readable from flash once the fabric has accepted it, because
the buffer keeps no copy that lookups can reach.

A lookup of a sector that is being written is held until the sector completes
(at most 32 core cycles after its write began) and then answers with the
result. A lookup of a sector that an accepted write has yet to write is held
in the bank until that sector is written or abandoned, which lasts as long as
the host takes to deliver it. A response never mixes beats of two versions of
a sector. An entry that a lookup holds is not freed until the response has
ended.

A write does not start a sector that a lookup is reading. A write command
whose mask holds the sector that a lookup is reading from the same entry waits
at compare-and-allocate until the bank has read that sector for the lookup.
The packets behind it wait in the FIFO, and ``wr_tready`` falls when the FIFO
is full. The bank stops reading while the response waits on ``rd_rsp_ready``,
so holding ``rd_rsp_ready`` low can hold the write stream too.

8. Status outputs
=================

The status outputs are registered on ``core_clk``. They are listed below with
their value during and after core reset.

===================  =====  =====  ==================================================
Port                 Width  Reset  Meaning
===================  =====  =====  ==================================================
``st_ack_valid``     1      0      one-cycle acknowledgement pulse (section 3.4)
``st_ack_id``        8      0      id of the acknowledged packet, with the pulse
``st_ack_error``     1      0      packet had an error, with the pulse
``st_flush_busy``    1      0      power-fail flush running
``st_flush_done``    1      0      flush finished and nothing is buffered. Stays
                                   high until core reset.
``st_free_units``    6      32     free table entries, 0 to 32
``st_crc_errors``    16     0      sectors discarded for a host CRC mismatch,
                                   saturating at 65,535
``st_frame_errors``  16     0      packets with a framing error, saturating at
                                   65,535
===================  =====  =====  ==================================================

``st_ack_id`` and ``st_ack_error`` have no meaning while ``st_ack_valid`` is
low. A counter reflects an error at the latest with its packet's
acknowledgement. ``st_free_units`` shows a free some cycles after the
conditions of section 5.1 hold. The delay is not fixed.

9. Power fail
=============

``pf_n`` is sampled by a two-flop synchronizer on ``core_clk``. A low level
of at least 3 core cycles is seen, and the core keeps it until core reset,
whatever ``pf_n`` does later. The core sees the power fail at the third
``core_clk`` edge after ``pf_n`` falls, or at the fourth when ``pf_n``
changes within an edge's setup and hold window. Once it is seen, the core
proceeds as below without waiting on ``host_clk``, which may have stopped.

1. The write path is closed. The sector being written into a bank is finished.
   The rest of the FIFO is dropped, and the remaining sectors of the packet in
   progress are abandoned. Its sectors already written stand.
2. Packets that ended before the power fail was seen are still acknowledged,
   within 12 core cycles after ``pf_n`` falls. After them, only the packet in
   progress may be acknowledged, when its last sector was the one being
   finished. No new writes are taken until core reset.
3. A running drain transfer is finished, and a request accepted up to the
   edge after the power fail is seen gets a normal transfer.
4. Every buffered unit is then drained in journal order, which is the order
   in which the units were allocated. The flush starts once the packet in
   progress has ended. A unit that it allocated therefore comes last, and a
   unit that it merged into keeps its place. A unit that has drained is not
   sent again, even when its slot now holds a later unit (section 5.3). Each
   unit is a transfer of its own on the next request: 256 beats, unit index
   0, ``dr_user[78]`` = 1, and ``dr_last`` with ``dr_user[79]`` on beat 255.
   Section 6 applies otherwise, including the latency.

``st_flush_busy`` is high from the time the power fail is seen until nothing is
buffered. ``st_flush_done`` then rises, with ``st_free_units`` = 32. Lookups
are served during the flush.

10. Reset of one domain
=======================

A reset of both domains empties the design. The table below gives what a reset
of one domain alone does while the other runs.

================  ================================================================
Reset             Effect
================  ================================================================
``core_rst_n``    Every buffered unit is discarded. The table and journal are
                  emptied, the configuration returns to its reset values, the
                  counters and flush state are cleared, and acknowledgements
                  not yet given are lost. ``rd_req_ready``, ``dr_req_ready``,
                  ``rd_rsp_valid``, ``dr_valid`` and ``st_ack_valid`` are low.
                  The host side sees the reset and holds ``wr_tready`` low
                  until it sees the core out of reset. The host must cut the
                  packet that it is sending when ``core_rst_n`` falls, and any
                  packet that it begins while ``core_rst_n`` is low. It sends
                  no more beats of a cut packet, and its first beat after
                  ``core_rst_n`` rises starts a packet. A cut packet is never
                  acknowledged, and those of its sectors that were complete
                  may be written. After the reset the core discards FIFO words
                  up to the next packet start (or until the host is in reset
                  and the FIFO is empty). The packets that the core had begun
                  and not acknowledged are lost. They are at most the first
                  three write packets that are not yet acknowledged and were
                  not lost in an earlier reset, and later whole packets in
                  the FIFO are processed normally.
``host_rst_n``    The host side drops its partial packet and holds ``wr_tready``
                  low. The core sees the packet end missing, abandons the
                  packet's remaining sectors and gives no acknowledgement. Its
                  sectors that were complete stand. A sector whose last beat
                  was accepted at least 4 host cycles before ``host_rst_n``
                  fell is complete. Beats accepted after ``host_rst_n`` falls,
                  until the host logic enters reset (section 2), are taken
                  normally, and whether the packet that they complete is
                  kept or dropped is free. The buffered units, drains,
                  lookups and configuration are unaffected.
================  ================================================================

A packet cut by a reset may count once in ``st_frame_errors``, and a sector
of it that fails its CRC once in ``st_crc_errors``.

The FIFO pointers keep their values through a reset of one domain, so no FIFO
word is replayed or skipped. The host side alone decides that both domains are
in reset and clears the pointers, and the core side follows it, so the two
sides never clear apart. A host reset that begins less than 4 ``core_clk``
cycles plus 2 ``host_clk`` cycles (8.9 ns at the specified clocks) after a
core reset ends can therefore still find the core in reset, and the two then
act as a reset of both domains: the FIFO is emptied and the whole packets
in it are lost without acknowledgement. After either reset the first beat
accepted on the write stream must start a packet.

A core reset shorter than 8 ``host_clk`` cycles can end before the host side
sees it (section 3). The host side can then drop the first beats of a packet
that starts after the reset and take a later beat as a packet start, which
counts a framing error and gives an acknowledgement with id 0. The
testbench's reset runs pass with ``host_clk`` periods from 2.222 to 6.0 ns
at the specified ``core_clk``, with ``core_clk`` periods of 0.8 and 2.0 ns at
the specified ``host_clk``, and with ``core_clk`` periods from 0.95 to 2.5 ns
and ``host_clk`` at twice that period.

11. Ordering
============

The table below gives the outcome wherever requests can meet on one address or
resource. Where the order is free, each of the outcomes given is correct and no
other is. The rows marked R13 and R14 are the findings of those numbers in the
Meltemi-HWB design review.

.. list-table:: Outcome of requests that meet
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Write to a unit that is filling
     - The write merges. Each good sector replaces that sector's data and
       enters the mask. The unit drains once with the union.
   * - Two writes to a new tag in a row
     - The second merges into the unit that the first allocated.
   * - Write to a unit whose page is accepted for drain or forced
     - The entry is closed, so the write allocates a newer copy of the tag in
       the lowest free slot of its stream's bank. The older copy drains first.
   * - Write meets the offer of the page holding its unit
     - The command waits at compare-and-allocate and the offer is withdrawn:
       ``dr_req_ready`` falls at the second edge after the command first meets
       the page. The page can still be taken at that edge. The command then
       merges if the page was not taken and allocates a newer copy if it was.
       It waits one or two cycles, and three when the page is taken at that
       edge. Seen at the ports the order is free: either the drained unit
       holds the write's sectors or a newer copy does. A unit never drains
       while a write to it is in progress, except a full-unit write to a ready
       page's fourth unit.
   * - New unit meets the offer of its stream's open page
     - As above. The unit joins the page if the page was not taken and starts
       a new page if it was. That new page is the stream's open page and takes
       its next units.
   * - Drain start while unit 0, 1 or 2 has a write in progress
     - The page is not eligible and waits for the write to end.
   * - Drain of a fourth unit that is still being written
     - Each sector is read after it is written (section 6.2).
   * - (R13) Early drain and a fourth unit sector that is never written
     - The sector is abandoned by a CRC discard, early tlast, power fail or
       host reset. The drain waits only for pending sectors. In a unit that
       held no data, the abandoned ones are sent with ``sector_valid`` = 0,
       zero data and the CRC of zeros. An abandoned sector that the unit
       already held is sent with its buffered data. The transfer always
       completes.
   * - (R14) Two copies of one tag
     - A page is not eligible while an older copy of any of its units is still
       buffered, so copies of a tag leave in age order. A lookup returns the
       newest copy whose mask holds the sector.
   * - Lookup of a sector being written
     - Held until the sector completes, then answered with the data after the
       write (the old data if the sector was discarded).
   * - Lookup and a write of the same sector whose command is not yet
       accepted
     - Free: the response holds the old data or the new data. A lookup
       accepted after the write's acknowledgement returns the new data or
       newer.
   * - Write of a sector that a lookup is reading
     - The write waits until the bank has read the sector for the lookup,
       which returns the old data. Packets behind it wait in the FIFO.
   * - Lookup and the allocation of a new tag
     - Free until the sector completes: miss, or hit with the new data.
   * - Lookup of a poisoned sector
     - Hit, with ``rd_rsp_poison`` = 1 and the data as read.
   * - Lookup and the drain of the unit that holds the sector
     - Hit if accepted before the edge at which the unit's last drain beat is
       transferred. Miss, unless a newer copy has the sector, if accepted at
       that edge or later. The host read is then served from flash
       (section 7).
   * - Drain end, packet end and lookup on one entry
     - The entry is freed only once its last drain beat has been transferred,
       its packet has ended and no lookup holds it, in whatever order these
       come.
   * - Packet leaves a unit empty after its page was accepted
     - The unit is sent with ``sector_valid`` = 0 on every sector and freed
       after its last beat.
   * - Command when the bank has no free slot
     - The command and all packets after it wait, and the bank's oldest page
       not yet accepted is forced. Writes to other banks wait too.
   * - Journal at the threshold
     - The page of the journal head unit is forced and closed to merges. It
       drains once its write in progress, if any, has ended.
   * - Forced page whose unit has an older copy buffered
     - It waits until the older copy has drained.
   * - Configuration and commands
     - Packet order: a command before the CONFIG packet uses the old map, and
       a command after it the new one.
   * - Two drain requests
     - Transfers run in acceptance order. The second request is accepted only
       within the last seven beats of the first transfer, never while an
       accepted transfer waits to start.
   * - Power fail and a running drain
     - The running transfer and any accepted request complete as normal
       transfers. The flush follows (section 9).
   * - Power fail and the packet in progress
     - The sector being written completes, the rest is abandoned, and the
       packet is not acknowledged unless that sector was its last.
   * - Reset of one domain and traffic
     - Section 10.

The rules that the Meltemi-HWB protocol models (section 7 there) set for the
design appear at the ports in the sections below. Rules 1 and 5 concern the
order of bank commands and the copy chain inside the design and show only
through the outcomes above.

======  ==========================================================  ==========
Rule    Content                                                     Section
======  ==========================================================  ==========
2       free after last beat, packet end and lookup                 5.1, 6.2
3       empty unit of an accepted page drains, then is freed        3.5, 6.2
4       journal entry live only with its own index                  5.3, 9
6, 7    offered page checked again and locked until accepted        5.2, 11
8       no request taken while an accepted transfer waits           6.1
9       write waits for a lookup reading its sector                 7, 11
10      drained unit hidden from lookups                            7, 11
11      failed sector abandoned at once                             6.2
12      forced page is the bank's oldest, full or not               5.3
13      fourth unit with a full-unit write only under the ready     5.2
        rule
======  ==========================================================  ==========

12. Scan
========

The scan ports are used only in the scan shift mode, with both clocks at 10 ns.
They are listed below.

==============  ====  =====  =====  ============================================
Port            Dir   Width  Clock  Meaning
==============  ====  =====  =====  ============================================
``scan_en``     in    1      both   shift enable, also the test enable of every
                                    clock gate. Must be low in functional mode.
``scan_in``     in    22     both   chain inputs
``scan_out``    out   22     both   chain outputs
==============  ====  =====  =====  ============================================

Each chain stays within one clock domain. The chains are numbered as follows.

========  ===================  ===========
Chains    Logic                Clock
========  ===================  ===========
0 to 15   bank b: 4b to 4b+3   ``core_clk``
16 to 19  top                  ``core_clk``
20 to 21  top                  ``host_clk``
========  ===================  ===========

The chains are inserted into the netlist after synthesis. In RTL ``scan_out``
is driven low and ``scan_in`` is ignored.

13. Testbench figures
=====================

The testbench reports three figures. It runs ``core_clk`` at 1.111 ns and
``host_clk`` at 2.222 ns. The sustained runs send back-to-back full-unit writes
(mask 0xFF, 128 host beats each, ``wr_tvalid`` never low) to fresh tags, keep
``dr_req_valid`` and ``dr_ready`` high, and are made once with one stream for
each bank and once with two streams sharing one bank. The steady window of a
run leaves out its first 16 and last 8 units and covers at least 64 units.

=========================  ======  ============================================
Figure                     Target  Definition
=========================  ======  ============================================
``in_cycles_per_unit``     256     core cycles per unit accepted into the
                                   banks, over the steady window: cycles between
                                   the acknowledgements of the window's first
                                   and last units, divided by the number of
                                   units between them. Largest over the
                                   sustained runs.
``out_cycles_per_unit``    256     core cycles per unit leaving ``dr_data``,
                                   over the steady window: cycles between the
                                   ``dr_user[79]`` beats of the window's first
                                   and last units, divided by the number of
                                   units between them. Largest over the
                                   sustained runs.
``drain_latency_cycles``   8       largest number of core cycles from a
                                   request accepted to its first beat with
                                   ``dr_valid`` high (section 6.3), over every
                                   request in every run for which ``dr_ready``
                                   stayed high in between.
=========================  ======  ============================================

The targets apply to these two workloads. With more streams open in a bank,
its slots can run out before pages fill, and the rate can then fall below one
unit in 256 cycles.

Note that the write stream carries one unit in 128 host cycles, which is
exactly 256 core cycles. The first target therefore leaves no margin: the
core must start each packet's first beat in the cycle after the previous
packet's last beat.
