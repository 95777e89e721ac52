Open page closed by another page's acceptance, and the top ECO margin
=====================================================================

1. Fault
--------

A stream's new page stopped taking units when it was created in the cycle
in which another page's acceptance reached the sequencer. The sequencer keeps
each stream's open page as a leader entry and a valid flag, and the leader
keeps its value after the page closes. The acceptance cleared the flag of
every stream whose leader named the accepted page, including a stream whose
page had closed long before (its reset leader 0, or a slot that now led
another stream's page), and it did so after that stream's new page had set
the flag in the same cycle. The new page stayed live but was no longer its
stream's open page, so the stream's next unit started another page. Two
one-sector writes of stream 3 then drained as two pages of one unit, and
after a remap four full units drained as pages of one and three. With the
age limit at 0 such pages waited for a forced drain. No data was lost.

In 367caaa an acceptance, a drop and a remap close a stream's open page
through one term per stream, which requires the valid flag and excludes a
page created in the same cycle. A remap and a new unit of the same stream
cannot reach the sequencer in one cycle, because a CONFIG packet and a write
command leave the hazard table in different cycles and both reach the
sequencer through a register. A forced drain marks pages, not streams, and
is unchanged.

2. Directed test
----------------

The bench's ``open_page`` cases (4183ffa, run at the end of ``remap_age``
since dfe7e6a) repeat three cases: a stream in another bank whose kept leader
is the accepted page's, the same in one bank, and a remap with the age limit
at 0, in which the four full units after the remap must drain as one page as
soon as it is ready. Each case measures when ``st_free_units`` falls after
the new unit's first beat, sweeps a one-shot drain request over 24 cycles
around that point, and adds aimed runs for any offset from 2 cycles before
the fall to the fall itself that the sweep missed. It fails if one of those
offsets is never seen.

The table below gives the direct runs of the simulator.

===============================================  ===============  ===========
Clocks (core / host)                              Sequencer of     Sequencer of
                                                  604fc10          367caaa
===============================================  ===============  ===========
1.111 / 2.222 ns, ``+test=open_page``             FAIL, 4 errors   PASS
1.111 / 2.222 ns, ``+test=remap_age`` (dfe7e6a)   FAIL, 4 errors   PASS
1.111 / 3.0 and 4.444 ns                          FAIL             PASS
0.95 / 2.222 ns                                   FAIL             PASS
host 2.5, 2.777, 3.333, 3.75, 5.0, 6.0 ns;        FAIL             PASS
0.95 / 3.0 ns; 2.5 / 4.0 ns; seeds 2 and 3
===============================================  ===============  ===========

On the old sequencer every case fails, and every failing run has its
handshake one cycle before the fall of ``st_free_units``, that is, in the
cycle in which the sequencer sees the allocation. The lines of the old run
at the specified clocks include ``1 units drained, expected 2`` and ``1 units
drained, expected 4``. The twelve runs of the bench list pass on 367caaa, and ``remap_age`` with
the open-page cases ends after 230,948 core cycles.
The offset range of the sweep was read off the old design's failures, not
derived from the RTL.

3. Clean build of 367caaa
-------------------------

``make signoff THREADS=8`` ran on a fresh clone of 367caaa beside the locked
limits, before the directed test landed. Five of its six steps passed. The
bank was signed off (bank-signoff-35, figures equal to bank-signoff-34). The
top failed (top-signoff-38):

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1349 s
           fail rule/M4.S.2: 632 of 'Min. horizontal spacing between M4 : 40nm' ...
   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 7903, recorded as 8065.7 (within 161)
   figures: ... synth_cells=35881 ... cell_area_um2=7903 ... setup_slack_ns=0.003031 hold_slack_ns=0.004727
   SRAM GAPS PASS hwb_top: 632 M4.S.2 markers read, 632 inside pin-to-stripe gaps, 0 outside

The record row failed because the new layout's figures were not yet
recorded. The setup slack fell from +23.3 ps to +3.0 ps. The routing stage
ended at +4.5 ps, and the ECO stage at -4.1 ps on its own extraction, at two
clock gate enables of the hazard table:

.. code-block:: text

   u_table.g_tag[31].u_gate.u_icg_part2/ENA  from u_table.g_tag[4].tag_q[7]  -4.1 ps  skew -104.9 ps
   u_table.g_tag[6].u_gate.u_icg_part2/ENA   from u_gearbox.cmd_tag[4]       -3.3 ps  skew  -97.5 ps

The ECO's setup repair brought these to +0.5 ps with 9 cell changes. The
hold repair that follows then added 1,646 buffers, and detailed placement
and the new wires took about 5 ps back. The setup repair now aims 10 ps
past zero (9c06467).

4. ECO with the margin
----------------------

The ECO stage ran again on the same routed database with the margin
(top-eco-39). Sign-off's slack check of that layout read:

=============================  ==============  ==============
Figure                         top-signoff-38  top-eco-39
=============================  ==============  ==============
ECO stage setup, own extract   -4.1 ps         +9.9 ps
ECO stage hold                 +4.8 ps         +5.0 ps
Sign-off setup, func SS        +3.0 ps         +15.7 ps
Sign-off hold, func FF         +4.7 ps         +4.8 ps
=============================  ==============  ==============

Flat timing of top-signoff-38 passed with +3.0 ps setup at SS, +4.7 ps hold
at FF, 549.2 ps insertion and 82.0 ps skew at SS. The layout of the margin
is the one that the clean build of ``runs/signoff-20.rst`` makes.
