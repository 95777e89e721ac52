Top placement with the hazard table held in the west strip
==========================================================

1. Trial
--------

The plan keeps the hazard table as one compact block in the west strip. After
top-place-2 its registers were spread along the middle channel, and the
paths from the gearbox command through the compare to the table were
600 to 690 um long. A trial held all 2,393 table registers in an inclusive
region of the west strip, east of the FIFO column and level with the middle
channel. Both runs below used the same netlist (working-tree RTL, 35,742
cells before the scan exchange).

===================  ==================  ==================
Figure               top-place-3, held   top-place-4, free
===================  ==================  ==================
core_clk WNS         -150.5 ps           -89.2 ps
core_clk TNS         -43,251 ps          -20,293 ps
Failing endpoints    646                 440
Overflow (tracks)    1,383               975
===================  ==================  ==================

Held in the west strip, the table lost on the paths from the banks'
``lo_busy`` outputs, which run 18 to 21 gates deep into the entry state. From
bank 3 these paths are 410 to 530 um long. Left free, the placer puts the
table where the four banks, the gearbox and the sequencer meet, so the
region was not kept.

2. Result
---------

In top-place-5 the committed flow placed the next netlist of the RTL working
tree, with setup WNS -43.9 ps and TNS -8,811 ps on core_clk over 509 endpoints,
within the aim of -56 ps. host_clk has +825 ps. The worst groups are listed
below.

===================================  ============================  ========  =====  =======
Endpoint                             Start                         Slack ps  Gates  Wire um
===================================  ============================  ========  =====  =======
``u_table.has_newer``, ``mask``      ``u_bank_3/lo_busy``          -43.9     20     317
``u_drain_out.last_bank``            ``dr_req_valid`` (port)       -41.4     5      337
``u_drain_out.g_descriptor[*]``      ``u_sequencer.leader_slot``   -31.4     22     291
``dr_valid`` (port)                  ``u_core_reset.sync_n``       -30.5     1      395
===================================  ============================  ========  =====  =======

The reset synchronizer gates ``dr_valid`` and ``dr_req_ready`` without a
register, across the whole die from the southwest corner to the east edge.
These two outputs should leave from registers in the east strip.

3. Not checked
--------------

Clock tree, routing and DRC were not run. The top reads the bank's views of
its placed database, with no clock latency inside the bank.
