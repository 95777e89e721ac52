Top placement with the drain port registers held in the east strip
==================================================================

1. Run
------

In top-place-6 the committed flow placed the current working-tree netlist
(35,258 cells before the scan exchange) with core_clk WNS -35.7 ps and TNS
-148.7 ps on 8 endpoints, and host_clk WNS +821.2 ps. Two of the misses are
port paths of the drain port whose registers stood far from the east edge:

=================================  ==================================  ========  =====  =======
Endpoint                           Start                               Slack ps  Gates  Wire um
=================================  ==================================  ========  =====  =======
``u_drain_out.dr_req_ready``       ``dr_ready`` (port)                 -35.7     4      433
``dr_req_ready`` (port)            ``u_drain_out.dr_req_ready``        -8.7      1      452
=================================  ==================================  ========  =====  =======

2. Trial
--------

Top-place-7 held the 209 registers that drive the drain port outputs (through
at most one inverter) in an inclusive region over the east strip. The table
below compares the two runs on the same netlist.

===================  ==============  ==============
Figure               top-place-6     top-place-7
===================  ==============  ==============
core_clk WNS         -35.7 ps        -120.2 ps
core_clk TNS         -148.7 ps       -13,134 ps
Failing endpoints    8               447
Overflow (tracks)    440             1,220
===================  ==============  ==============

The registers' inputs come from the sequencer and the banks, and the paths
from ``dr_req_valid`` through the sequencer into ``u_drain_out.desc_pending``
grew to -120 ps. The region was not kept. The drain handshake must be
registered at the east edge in the RTL before its registers can stand
beside the pins.

3. Not checked
--------------

Clock tree, routing and DRC were not run.
