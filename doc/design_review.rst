============================
Meltemi-HWB design review
============================

1. Findings
===========

The design was reviewed against its requirements before RTL work, by working
concrete cases through it and recomputing its budgets. Every finding below
was shown with a failing case, and the design was changed before any RTL was
written. R13 and R14 came from a second pass over the changed design. The
compare-and-allocate loop, the clock insertion and the area budgets drew no
finding that could be shown. The table below gives each finding with its
severity, its fix and the test or run that covers it.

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
     - bench runs with a bad-CRC rewrite, early tlast, host reset and power
       fail mid-sector, and a lookup during a rewrite
   * - R2
     - 256 one-sector rewrites of one unit fill the journal while the fabric
       makes no request. The unit always has a write in progress, so its
       forced drain never starts, and the next write merges but can never be
       acknowledged.
     - high
     - One journal entry per unit, reserved at allocation, so merges take
       none. A command waits while no entry is free. A unit forced to drain
       is closed to merges at once.
     - bench run that fills the journal and the slots with the fabric
       stalled, and the message model
   * - R3
     - Power fails mid-packet and ``host_clk`` stops. The flush waits for the
       packet to end, and every unit behind it in the journal is lost.
     - high
     - The core closes the write path itself, finishes the sector in
       progress, drops the rest of the FIFO and flushes without waiting on
       ``host_clk``.
     - bench run with ``pf_n`` mid-packet and ``host_clk`` stopped
   * - R4
     - A reset of one domain resets one FIFO pointer. The core replays old
       entries after its own reset, the Gray pointer jumps several bits after
       a host reset, and ``wr_tready`` stays high for two or three host
       cycles after a core reset.
     - high
     - FIFO pointers reset only while both domains are in reset. Each entry
       carries a packet-start flag, and the core resumes at the next packet
       start. Reset-status synchronizers reset to "other side in reset".
     - bench runs with each reset alone in mid-traffic and an access in the
       first cycle after each
   * - R5
     - A clock gate held off during reset leaves its registers unknown, and
       the first lookup after reset drives ``rd_rsp_hit`` unknown.
     - medium
     - The synchronized reset is ORed into every clock-gate enable.
     - four-state simulation after reset, checking the table and page flags
   * - R6
     - With two drain requests outstanding, the second waits for the whole
       1,024-beat page, about 1,030 cycles against a limit of 8.
     - high
     - ``dr_req_ready`` rises only within the last seven beats of the running
       transfer.
     - ``drain_latency_cycles`` in the sustained run with back-to-back
       requests
   * - R7
     - The registered drain choice is taken in the cycle a write merges into
       the page. Drain and write then share one single-port slot, and the
       unit can be freed and reused under the write.
     - high
     - The units are marked draining at acceptance after their write bits are
       checked again, and a merge goes ahead of an acceptance on the same
       unit.
     - pipeline model, and a bench run with merges into ready pages under
       drain requests
   * - R8
     - Two streams sharing a bank fill its eight slots, and every write then
       waits for a slot to be read out, about 257 cycles a unit.
     - high
     - A page may start once three units are complete and the fourth is
       allocated to a full-unit write. Each sector of the fourth is read
       after it is written.
     - sustained run with two streams in one bank and with one stream a bank
   * - R9
     - The kit's SRAM models OR new data into old, so the FIFO corrupts every
       4 KiB write after it wraps, and the register-file model has the wrong
       ports.
     - medium
     - Own models behind the wrappers, with Liberty pin names and plain
       overwrite, in RTL and netlist runs.
     - every bench run, on RTL and netlists
   * - R10
     - An 8.56 um channel between a slot's macros carries about 276 wires on
       about 291 usable tracks, before registers and hold buffers.
     - medium
     - 13.5 um channels (60% of usable tracks), with the slot registers in
       the logic band at each channel end.
     - bank global-route overflow and congestion map
   * - R11
     - Rows under 14 um beside macros get no taps, so cells in a 14 um east
       strip, the 12 um bank channels and the slot channels break the
       well-tap rule.
     - medium
     - East strip of at least 18 um (20 um chosen). Channels hold no cells
       unless taps are placed there by script.
     - placement tap check and DRC
   * - R12
     - The bank's IR check feeds its M5 straps along their whole length, so
       the drop between the top's via landings is counted at neither level.
     - medium
     - The bank's check takes its sources on M5 at the top's via-stack
       positions, which are at most 25 um apart.
     - the bank's and the top's IR checks
   * - R13
     - A page starts early and a sector of its fourth unit is never written
       (CRC discard, power fail, host reset, early tlast). The transfer waits
       for that sector indefinitely and the drain port stops.
     - high
     - Each sector of the fourth unit is pending, written or abandoned. The
       drain waits only for pending sectors and sends abandoned ones with
       ``sector_valid`` = 0 and zero data.
     - bench runs with a bad-CRC sector, an early tlast, a power fail and a
       host reset in the fourth unit of a page drained early, and the message
       model
   * - R14
     - A unit closed for drain is rewritten, and the newer copy's page drains
       first. The flash then holds the older data last, and a lookup may
       return the older copy.
     - high
     - A page is not eligible while an older copy of any of its units is
       buffered. A lookup returns the newest copy whose mask has the sector.
     - bench run with rewrites of draining pages under a stalled and then
       released fabric, lookups of tags held twice, and the pipeline model
