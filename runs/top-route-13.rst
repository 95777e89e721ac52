Top routing after the drain handshake rework
=============================================

1. Changes
----------

Top-signoff-4 left the top open on setup (-26.3 ps at SS, from the drain
port's accept register into the journal and table), on the shared stage of
the core reset synchronizer, on flat clock skew (125.4 ps) and on channels of
12.04 and 12.01 um. Top-route-9 (commit 284dbc8) took these changes together:

* The sequencer registers the drain handshake itself, so acceptance no
  longer crosses the die within one cycle, and an issued unit's tag and
  stream follow its descriptor a cycle later.
* One core reset synchronizer with a single second stage gates every core
  port.
* SLVT cells are free for the repair on extracted parasitics alone.
* The bank outline is a whole number of M4 tracks wide and ends 36 nm over
  one, so both channels round down to exactly 12.00 um.
* The bank clock branch is balanced with 69 ps allowed for what routed wires
  added over the placement estimates in top-signoff-4.

2. Runs
-------

The runs below all start from the same netlist. Figures are the flow's own
at SS and FF (hold), after the routing stage, and faults are those that the
router reports left at the end (for top-route-9, sign-off's routing check).

============  =================================================  =========  =========  ======
Run           Change                                             Setup      Hold       Faults
============  =================================================  =========  =========  ======
top-route-9   as above                                           +13.7 ps   +10.1 ps   0
top-route-10  input buffer of ``dr_ready`` put back at routing,  +18.1 ps   -3.6 ps    111
              port nets left alone, trees evened after repair
top-route-11  trees evened before the routed repair              +10.7 ps   +10.4 ps   111
top-route-12  M5 straps kept 0.5 um from the east edge           +5.1 ps    +10.0 ps   0
top-route-13  routed repair on fully extracted nets              +4.0 ps    +1.5 ps    0
============  =================================================  =========  =========  ======

Top-route-9 passed setup and hold in sign-off (top-signoff-5: +18.0 ps at
SS, +9.5 ps at FF, crossings passed) but failed ``electrical:port_buffers``:
placement repair had taken out the input buffer of ``dr_ready`` and hung
remapped gates on the port net. Three other ways were tried and dropped. The
layout tool's setting that keeps port buffers also stands input buffers at
their pins, and the incremental global route then overflowed by 22,626
tracks (setup -393 ps). Leaving the port nets alone from placement on gave
-44.6 ps over 275 endpoints. Leaving only the input nets alone at routing
gave -310 ps, because the setup repair on global routes was taken back for
the hold slack it cost.

The 111 router faults of top-route-10 and top-route-11 were all on M4 at the
drain pins, against the via pads of the M5 strap 0.11 um from the east edge.
The 0.05 um wider die of the track-aligned bank had moved the pins against
it. Top-route-12 keeps M5 straps 0.5 um from that edge.

Evening the register trees after the routed repair (top-route-10) took
their skew from 110.5 to 88.1 ps but cost 6 ps of hold, so top-route-11 and
later even them first and repair after.

In top-route-12 the repair saw +5.1 ps at ``scan_out[8]`` and the final
report -21.2 ps. The arrival was the same in both. The difference is the
reference of the port's budget: the final stage reads the constraints
before the parasitics, so the mean clock arrival that the budget counts
from is taken at 422 ps instead of about 499 ps. Sign-off takes it on its
extraction. Top-route-13 repairs on fully extracted nets as well.

3. Flat timing of top-route-13
------------------------------

``make check-flat-top`` on the flow's own parasitics of top-route-13 gave
the figures below.

======  ======  =========  =========  ==========  =======
Mode    Corner  Setup      Hold       Insertion   Skew
======  ======  =========  =========  ==========  =======
func    SS      +35.9 ps   +11.0 ps   529.4 ps    73.9 ps
func    FF      +229.5 ps  +1.4 ps    335.9 ps    55.1 ps
shift   SS      +487.1 ps  +11.0 ps   529.4 ps    73.9 ps
shift   FF      +812.6 ps  +1.4 ps    335.9 ps    55.1 ps
======  ======  =========  =========  ==========  =======

Hold at FF is thin (+1.4 ps, a scan hop between table registers), because
the routed repair traded the hold margin for setup. Sign-off's DRC was not
run on these layouts.
