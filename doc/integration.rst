=================================
Meltemi-HWB integration notes
=================================

1. Block
========

Meltemi-HWB is hardened as ``hwb_top``, which holds four instances of the
hardened partition ``hwb_bank``. The controller has one instance of it. Its
outline is 458.73 x 286.74 um, as floorplanned, with the write and lookup
ports on the west edge, the drain port on the east edge and status, power
fail, clock, resets and scan on the south edge. Its ports and behaviour are
given in the Meltemi-HWB interface specification and its design in the
Meltemi-HWB specification, which gives the bank's own port rules in section
3.5. The bank's views have been built from its signed-off layout. The top's views have been built from its layout after the timing ECO,
whose sign-off passes every check but one DRC rule on the kit SRAM abstract
(see the open items of its sign-off).

2. Clocks
=========

The block takes the two clocks below. They are asynchronous to each other,
and the block synchronizes every crossing itself.

============  ==========  ============  ======================================
Clock         Period      Shift mode    Pin
============  ==========  ============  ======================================
``core_clk``  1.111 ns    10 ns         south edge, at the southwest corner
``host_clk``  2.222 ns    10 ns         west edge, with the write stream
============  ==========  ============  ======================================

``core_clk`` must enter beside the PCIe PHY, at the southwest corner. Inside the
block its insertion delay from the pin to any register or SRAM clock pin is
at most 600 ps and its skew at most 100 ps, measured flat through the banks.
The integrator balances the chip tree against that insertion, so that the
neighbours' registers see ``core_clk`` within the same window. The port
budgets of the Meltemi-HWB specification, section 10, are external delays
relative to the mean arrival of the clock at the block's registers, and they
hold only when the chip tree delivers the clock within that window.

3. Resets and power fail
========================

Both edges of ``core_rst_n`` and ``host_rst_n`` pass synchronizers of their
own clocks inside the block. Their release needs no order, and either domain
may be reset alone while the other runs. The integrator must
meet the rules below.

* Each clock runs while its reset is low, because the registers behind it are
  reset synchronously.
* Each reset is held low for at least 8 cycles of each clock, so that the
  other domain sees it before it ends.
* On a core reset alone the host cuts the packet that it is sending and any
  packet that it begins while ``core_rst_n`` is low, and starts a new packet
  after ``core_rst_n`` rises (interface specification, section 10).
* At power-up both resets are held low together for at least 8 ``host_clk``
  cycles, so that the FIFO pointers are reset.
* ``pf_n`` is held low for at least 3 ``core_clk`` cycles. The block keeps the
  power fail until ``core_rst_n`` is asserted, and flushes with ``core_clk``
  alone, so ``core_clk`` and the supply must last until ``st_flush_done``
  rises. A flush of all 32 units is 32 x 256 beats, about 8,200 core cycles
  or 9.1 us while the fabric requests continuously and holds ``dr_ready``
  high.
* ``scan_en`` is tied low in functional operation.

The block accepts no transfer while the logic behind a port is in reset, and
an access in the first cycle after a ready output rises is taken normally.

4. Pins
=======

The pins are placed by edge as listed below. Pins on the west and east edges
are on M4 and pins on the south edge on M5, spread along the whole edge, with
``core_clk`` 2 um from the southwest corner. The north edge has no pins.

=====  ===================================================================  =====
Edge   Ports                                                                Count
=====  ===================================================================  =====
west   ``wr_*``, ``rd_*``, ``host_clk``                                     498
east   ``dr_*``                                                             213
south  ``st_*``, ``pf_n``, ``scan_*``, ``core_clk``, ``core_rst_n``,        99
       ``host_rst_n``
=====  ===================================================================  =====

5. Power
========

The block's supply is an M8 and M9 mesh, fed from bumps above it. The chip
grid connects to the block's M9 stripes, whose pairs stand every 10.8 um
with 5.6 um between pairs. Inside the block the mesh reaches the banks' M5
straps through via stacks at most 20.7 um apart. The block uses M1 to M7 for
signals, so chip-level signals can cross it only on M8 and M9, between the
mesh stripes.

The block's static IR-drop limit is 3% of the supply, shared as 2% for the top
level and 1% for the banks, measured from the M9 stripes. The drop of the chip
grid down to the block's M9 stripes is the integrator's and comes on top. The
estimate for the 69 macros is 2.0 mW each, 138 mW in all. The cells' share
comes from the activity of the sustained testbench run.

6. Hand-off views
=================

``make views-bank`` and ``make views-top`` build the views below from a clean
checkout. ``make`` builds the top's, and on the way the bank's LEF and
Liberty views that the top reads. They are written to ``build/LEVEL/views/``,
where LEVEL is ``hwb_bank`` or ``hwb_top``.
``hwb_top`` is delivered with the ``hwb_bank`` views it instances.

============  ===================================  =========================================
View          Path under ``build/LEVEL/views/``    Content
============  ===================================  =========================================
GDS           ``LEVEL.gds``                        merged layout with the kit's cells, the
                                                   macros and, for the top, the bank
LEF           ``LEVEL.lef``                        abstract: outline, pins, power pins and
                                                   obstructions on the layers it uses
Liberty       ``LEVEL_ss.lib``, ``LEVEL_tt.lib``,  timing of the ports at SS 0.63 V 100 C,
              ``LEVEL_ff.lib``                     typical and FF
netlist       ``LEVEL.v``                          Verilog of the final layout, scan
                                                   chains stitched
SPEF          ``LEVEL_ss.spef``,                   parasitics of the final layout
              ``LEVEL_tt.spef``,
              ``LEVEL_ff.spef``
SDC           ``LEVEL.func.sdc``,                  constraints of each mode, with the
              ``LEVEL.shift.sdc``                  clocks propagated after the tree
============  ===================================  =========================================

The bank's views come from its final stage (``6_final``) and the top's from
its ECO stage (``6_eco``). The kit has one set of
extraction rules, so the three SPEF files carry the same parasitics.

The Liberty views are written from constraints without the driving-cell lines,
so that the integrator's own drivers apply. The mode SDC files keep them. The
SRAM timing rests on typical views only, and the figures that depend on it are
marked as estimates in the run records.

7. Integrator's part
====================

The block's constraints assume the environment below. The integrator must
provide at least this, or rerun the block's timing with the real figures.

==================  ==========================================================
Item                Assumption
==================  ==========================================================
input drivers       every input driven by a ``BUFx4_ASAP7_75t_R`` or stronger
output loads        at most 10 fF on every output
port timing         external delays within the port budgets of the Meltemi-HWB
                    specification, section 10
clock insertion     chip tree balanced against up to 600 ps inside the block
clock pin           ``core_clk`` at the southwest corner, ``host_clk`` on the
                    west edge
supply              bumps and chip grid landing on the block's M9 stripes
scan                22 chains, 10 ns shift on both clocks, ``scan_en`` low
                    in functional mode
==================  ==========================================================
