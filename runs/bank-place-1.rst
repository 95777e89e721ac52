Bank floorplan and trial placement
==================================

1. Outline
----------

The bank was floorplanned from its first netlist and placed with ideal
clocks at the slow corner with 5% derates (10% on the SRAMs). The width is
set by four slot pairs of two fakeram_256x64 each (16.72 um wide) across a
13.5 um channel, with 0.5 um between the backs of neighbouring pairs. The
height is set by 52% utilization over the 11,235.8 um2 of macros and the
1,632.6 um2 of synthesized cells.

The figures of the floorplan are listed below.

=======================  ====================
Figure                   Value
=======================  ====================
Outline                  189.32 x 130.95 um
Utilization (synthesis)  51.9%
Logic band               about 43 um high
Slot channel             13.5 to 13.55 um
M5 straps                0.216 um, 5.376 um pitch
=======================  ====================

2. Channels
-----------

The first placement had soft blockages over the slot channels. Global
placement kept out of them, but repair and legalization put 90 cells into
the channels, and the floorplan check failed its keep-out rule. A hard
blockage could not be used as it stood, since the legalizer rejects the
fixed taps at the ends of the channel rows under it (DPL-9532). The
blockages now cover each channel row between its two end taps, and the
channels hold no cell but those taps.

3. Slot registers
-----------------

Without guidance the address and enable registers of each slot were placed
near the shared address logic in the middle of the band, up to 30 um from
their channels. Each slot's registers are now members of an inclusive region
at its channel mouth, 6 um deep and 4 um wider than the channel on each
side.

The table below gives the register positions of two slots before and after.

======  =====================  ======================
Slot    Before (x, y um)       After (x, y um)
======  =====================  ======================
0       53.6, 57.8             31.2, 49.7
3       110.1, 50.0            155.1, 48.6
======  =====================  ======================

4. Timing
---------

Placement ended with setup WNS -602.4 ps and TNS -53,408 ps on core_clk, on
96 endpoints. Hold with ideal clocks is -6.7 ps and is repaired after the
clock tree. Global routing left 153 tracks over the adjusted capacity on 150
gcell edges, all with free tracks, mostly at the channel mouths.

Only three registers fail, as listed below. Every one needs an RTL change,
since 1,111 ps cannot hold the logic that sits between its start and end.

===========================  =====================================  ========  =====  ===========
Endpoint                     Start                                  Slack ps  Gates  Wire um
===========================  =====================================  ========  =====  ===========
``u_drain.crc_state_q``      slot SRAM ``rd_out``                   -602.4    38     207
``u_drain.do_crc_q``         slot SRAM ``rd_out``                   -601.3    38     206
``u_write.check_state_q``    ``u_write.wr_data_q``                  -529.4    34     77
===========================  =====================================  ========  =====  ===========

The drain path reads an SRAM, goes through the eight-way slot mux and then
through the 128-bit CRC-32 update in the same cycle. The plan puts a register
after the slot mux, ahead of the CRC. The write path's CRC check is the bit
by bit form of the package function, 34 gates deep. The host FIFO met its
clock once its CRC was written as constant XOR matrices, and the bank's two
CRC units need the same.

5. Not checked
--------------

Clock tree, routing, IR drop and DRC were not run. The scan chains are not
stitched, so every scan input is still open.
