Top routing after the journal flush fix
=======================================

1. Failure
----------

The clean build of 10a5efe (one gate more in the journal's flush pointer
than 448aaf0) placed the top much as before, but its routing stage ended at
-121.2 ps over 315 ends, where the build of 448aaf0 had ended at +0.8 ps.
The ECO stage took it to -42.9 ps over 147 ends. Every failing path ran from
the gearbox's command tag registers through the table's tag compare to the
enables of the table's clock gates, the compare-and-allocate loop.

::

  u_table.g_tag[31].u_gate.u_icg_part3/ENA  from u_gearbox.cmd_tag[28]
    slack -118.4  logic 360.4  buffers 486.4  wire 163.9  distance 156.2 um  length 591.0 um

The setup repair on global routes stopped with the worst end at -204.8 ps
(654 ends). Its log gave the reason:

::

  Room was not short (21944 um^2 free, 274.6 % of the cells): further steps
  gained less than they cost (rows marked x). At this slack 1 % of the period
  is worth 1.1 % of area.

The repair after detailed routing then ran hold repair alone, and no setup
repair. In the build of 448aaf0 the same repair on
global routes had stopped at -49.4 ps (105 ends), within the reach of the
repair after detailed routing.

2. Fix
------

The top's standard cells take 8,300 um² beside 96,100 um² of macros, so
cell area costs little. The routing stage now lets setup repair spend 20 %
of area for each percent of the period (1.2 % by default), and go on over
the ends within reach when the worst end stays missed (6213d14, with the
hook in 8702026). Restarted from the clock tree of the same build
(top-route-20), the repair on global routes left -88.8 ps over 91 ends, the
routed design started at -52.6 ps, and the repair after detailed routing
closed it. The clean build of 6213d14 (top-route-21) gave the same figures
as the restart.

3. Results
----------

The table below gives core_clk at SS from the layout's timer, in ps.

==============  ==================  ==================  ==================
Stage           448aaf0             10a5efe             6213d14
==============  ==================  ==================  ==================
placement       +38.5               +50.5               +50.5
clock tree      -6.0 (1 end)        -12.2 (1 end)       -12.2 (1 end)
global route    -168.5 (391 ends)   -183.6 (627 ends)   -183.6 (627 ends)
routing         +0.8                -121.2 (315 ends)   +19.5
ECO             -2.2 (3 ends)       -42.9 (147 ends)    +19.1
hold, ECO       +6.6                +5.5                +10.2
cell area, um²  8,189.8 (routing)   8,285.0 (routing)   8,296.3 (routing)
==============  ==================  ==================  ==================

The SLVT share at the ECO stage is 0.3 % of cells in both builds of this
session. The layout of 10a5efe was not signed off.
