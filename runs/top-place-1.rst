Top floorplan and trial placement
=================================

1. Outline
----------

The top was floorplanned around four copies of the placed bank's abstract
and placed with ideal clocks at the slow corner. Its RTL came from the
working tree before it landed. The width holds a 50 um west strip, two banks
of 189.32 um, a 12 um channel and the least east strip of 18 um. The height
follows from the 1.6:1 aspect ratio. The two bank rows take 273.9 um of it,
and the rest is a south strip under the banks.

The figures of the floorplan are listed below.

==================  =====================
Figure              Value
==================  =====================
Outline             458.68 x 286.74 um
Aspect ratio        1.600:1
West strip          49.97 um
East strip          18.06 um
South strip         12.82 um
Bank channels       12.0 um
M8 strap pitch      21.6 um
==================  =====================

2. Placement density
--------------------

The top has 43,102 cells after the scan exchange, where the plan had 17,000,
and 8,321 um2 of cell area once placed and repaired. At a target density of 0.60 the placer needed more room
than the west strip has and spread its logic over the channels and the south
strip, and the paths between the strip's units grew to 400 to 600 um. The
target density was raised to 0.75.

The table below compares the two runs.

===================  ==============  ==============
Figure               Density 0.60    Density 0.75
===================  ==============  ==============
core_clk WNS         -357.2 ps       -298.7 ps
core_clk TNS         -82,433 ps      -59,048 ps
Failing endpoints    808             514
host_clk WNS         +842.7 ps       +778.4 ps
Overflow (tracks)    480             1,021
===================  ==============  ==============

The overflow counts tracks over the adjusted capacity, and every edge had
free tracks left. Even at 0.75 the west strip holds only 4,010 of the
8,321 um2 of cells. The middle channel holds 1,432 um2, the vertical channel
938 um2, the south strip 664 um2 and the east strip 1,046 um2.

3. Timing
---------

The failing paths fall into the groups below. Each needs an RTL change or a
smaller top, and none is a matter of placement alone.

======================================  ============================  ========  =====  =========
Endpoint                                Start                         Slack ps  Gates  Wire um
======================================  ============================  ========  =====  =========
``u_drain_out.descriptor``              ``dr_req_valid`` (port)       -298.7    15     397
``u_table.ct_valid``                    ``u_gearbox.cmd_tag``         -162.4    17     603
``u_sequencer.dc_valid``, ``dc_slot``   ``dr_req_valid`` (port)       -151.8    11     354
``u_drain_out.dr_req_ready``            ``u_table.packet_entry``      -136.4    16     354
``u_table.open``                        ``u_journal.head_unit``       -118.6    18     381
``u_journal.flush_entry``               journal SRAM ``rd_out``       -116.6    11     588
======================================  ============================  ========  =====  =========

The drain request enters on the east edge with 610 ps of its cycle spent
outside, and goes to the sequencer in the west strip and back to the drain
output registers on the east edge through 10 to 15 gates. It must be
registered at the port, or the accept must become a plain enable of
descriptors that are computed a cycle ahead.

4. Not checked
--------------

Clock tree, routing, IR drop and DRC were not run. The bank views come from
the placed bank, so paths into and out of the banks carry no clock latency.
