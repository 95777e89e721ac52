Bank placement on the reworked CRC units
========================================

1. Run
------

The bank was placed again on the RTL that registers the slot mux ahead of
the drain CRC and builds both CRC units as XOR matrices. That RTL had not
landed yet and was taken from the working tree. Synthesis gave 6,683 cells
(1,143 registers), and the outline at 52% came to 189.32 x 124.47 um.

2. Pins
-------

The thinner band left 335 pin slots on the west edge for 338 pins (PPL-0110),
because the pin region kept the row halo and a 2 um margin from the macros.
Pins on the bank edge need neither, so the side pins now take the whole edge
between the two macro rows with a 0.5 um margin, every second M4 track.

3. Results
----------

The table below compares the two bank placements.

===================  ==================  ==================
Figure               bank-place-1        bank-place-2
===================  ==================  ==================
Cells (synthesis)    10,785              6,683
Outline              189.32 x 130.95 um  189.32 x 124.47 um
core_clk WNS         -602.4 ps           +78.0 ps
core_clk TNS         -53,408 ps          0 ps
Hold WNS (ideal)     -6.7 ps             -6.9 ps
Overflow (tracks)    153                 2,522
===================  ==================  ==================

Setup is met. The overflow counts tracks over the adjusted capacity, and
every edge still has free tracks. It is almost all horizontal and spread
over the band, which is now 36 um high for the same 128-bit write, lookup
and drain buses, on M2 and M4 alone. Routing will show whether the band
needs to be taller than 52% utilization gives.

4. Not checked
--------------

Clock tree, routing and DRC were not run.
