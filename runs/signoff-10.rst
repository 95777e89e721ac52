Lookup walk fix and the top layout it has not yet closed
=========================================================

1. Clean build of a7908f2
-------------------------

Commit a7908f2 was cloned into an empty build folder and built and signed
off with ``make signoff THREADS=8`` (bank-signoff-10, top-signoff-10). All
six steps passed. The bank passed, and the top ended in SIGNOFF OPEN on the
DRC row with the 'tool:' reason, with every figure equal to signoff-9: the
same 628 M4.S.2 markers on 267 of the 1,334 windows, setup +16.9 ps at SS,
hold +8.3 ps at FF, and flat timing, insertion and skew unchanged. Its own
checks passed as well.

.. code-block:: text

   SIGNOFF PASS hwb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   OPEN  drc          3 of 4 items passed, 1269 s
           fail rule/M4.S.2: 628 of 'Min. horizontal spacing between M4 : 40nm' ...
   SIGNOFF OPEN hwb_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   SRAM GAPS PASS hwb_top: 628 M4.S.2 markers read, 628 inside pin-to-stripe gaps, 0 outside

This is the last complete sign-off of both levels. Its RTL is the RTL
before the fix in section 3.

2. New testbench cases
----------------------

The top-level bench gained directed sweeps in its existing runs, written
from the interface specification: power fail at every cycle across the
entry of a write packet, with its command taken at once or waiting on a
full bank, and with host_clk stopped in part of the cases; power fail
across a CONFIG packet and across packets dropped for a framing error; host
resets inside dropped packets and a missing tlast; lookups across the end of
an older copy's drain; empty units at a drain acceptance; and a second drain
request at each point around the last seven beats with ``dr_ready`` stalls.

One case failed on the design:

.. code-block:: text

   ERROR  cycle 116865  lookup at drain end, accepted -1 cycles from the last beat: miss, expected a hit with the older copy's data

A tag had two copies, and the newer one lacked sector 5. Section 7 of the
interface specification gives a hit to a lookup accepted before the older
copy's last drain beat. The lookup walks from the newest copy to older ones,
one copy a cycle, and read each copy's drain flag when it reached it, so the
step past the newer copy came one cycle too late. A lookup of a single copy
hit at the same point. Reading the walk then showed a second case of the
same kind: an empty newest copy freed at its packet end in the edge that
ends the compare clears its link to the older copy, and the walk ends with a
miss. A sweep of lookups across such a packet end was then added, and it
misses on the earlier design at one point in each of its three variants:

.. code-block:: text

   ERROR  cycle 127456  lookup of sector 7 past an empty copy (CRC discards), accepted 11 cycles from tlast and -4 from the acknowledgement: miss, expected a hit with the older copy's data
   ERROR  cycle 133972  lookup of sector 2 past an empty copy (CRC discards), accepted 11 cycles from tlast and -4 from the acknowledgement: miss, expected a hit with the older copy's data
   ERROR  cycle 139599  lookup of sector 0 past an empty copy (early tlast), accepted 13 cycles from tlast and -4 from the acknowledgement: miss, expected a hit with the older copy's data

3. RTL change
-------------

The walk now judges every copy by the drain flags of its first step and by
the copy links of the compare, so its answer is fixed at acceptance whatever
the number of steps (e9483fd). It adds 65 registers to the lookup. Both
sweeps pass, and so do the twelve runs. The protocol models compare all
copies in one step, so they cannot show this, and their document now says so.

The landing checks at 0180a1a, which holds this RTL and both sets of cases,
passed in all eight steps, and again at 7afe188. The table compares the top's function figures.

=====================================  ==================  ==================
Figure                                 top-signoff-10      landing checks
                                       (a7908f2)           (0180a1a)
=====================================  ==================  ==================
Lines covered                          96.94 %             98.35 %
Branches covered                       96.82 %             98.71 %
Uncovered branches                     22                  9
Mutants, all / control                 100 % / 80 %        100 % / 80 %
Simulation of the twelve runs          21.6 s              21.3 s
=====================================  ==================  ==================

The same four control mutants survive (90, 105, 106, 108).

4. Top layout of e9483fd
------------------------

A clean build of e9483fd did not close the top. The bank is unchanged. The
table below compares the top's stages with the build of a7908f2, on the
layout flow's own timing at SS.

=====================================  ==================  ==================
Figure                                 a7908f2             e9483fd
=====================================  ==================  ==================
Cells at synthesis                     35,583              35,287
Synthesis estimate, TNS                -34.8 ns            -52.2 ns
Placement, setup WNS                   +42.5 ps            +53.7 ps
Clock trees, setup WNS                 -2.8 ps             -11.8 ps
Global route entries of congestion     1,784               13,704
Buffers of the repair on global routes 7,673               11,580
Clock wire once routed                 39,235 um           49,328 um
Routed clock skew, slew                112.4 ps, 48.0 ps   189.3 ps, 93.2 ps
Routing stage, setup WNS (ends)        +4.0 ps (0)         -51.4 ps (216)
Routing stage, hold WNS                +1.5 ps             -35.4 ps
=====================================  ==================  ==================

The failing paths end at the clock gates of the hazard table's entries,
launched from the gearbox's command register:

.. code-block:: text

   -51.4 u_table.g_tag[3].u_gate.u_icg    from u_gearbox.cmd_tag    skew -289.2 ps
   -48.0 u_table.g_tag[14].u_gate.u_icg   from u_gearbox.cmd_tag    skew -267.7 ps
   -45.8 u_table.g_tag[24].u_gate.u_icg   from u_table.g_tag[15].tag_q
   -44.9 u_lookup.current                 from u_lookup.tag_q

The launch register sees the clock at 601 ps and the clock gate at 289 ps.
The gated branches are long because each entry's registers lie along the
whole middle channel, from x = 3 um to x = 296 um, and its stream registers
sit at the east end beside the stream mux and ``u_sequencer.unit_stream``
(x = 290 um). One branch, of entry 27, has a 373 um net and a leaf buffer of
105.9 ps. In the build of a7908f2 the same registers reached x = 275 um and
the longest clock net was 291 um. Placement of the changed netlist spread
the entries further, and its global route found seven times the congestion.

The top's ECO stage first stopped on ``rd_req_tag[32]``, whose port buffer
the hold repair of the routing stage had sized to a hold buffer
(``RSZ-3003``). The stage now takes a hold buffer as a port buffer and opens
the port net for an insertion (ce03c05). On the next attempt its hold repair
put in 1,804 buffers, its detailed route ended with 941 violations, and the
extraction refused the layout (``RCX-0577``), so ``make signoff`` at this RTL
stops at the top's ECO stage.

Four fixes were tried, each on the full top from its changed stage, and
none was kept.

- Routing the clock nets first (0180a1a) gave the same routed skew, slew and
  slack to 0.1 ps, and was taken out (d7646f9, 93bcbc4).
- Holding each entry's stream registers at the centre of the entry's other
  registers during a second, incremental global placement (b88fafb,
  top-route-15) brought the stream mux west and cut the global route's
  congestion entries to 1,098, but the entries' tag registers and the
  sequencer's tag register spread east instead, to x = 289 um, and the
  routing stage ended at -114.3 ps over 875 ends. It was taken out
  (1c8bbdf).
- The ECO's hold repair mended only failing ends (7afe188), so that the
  ECO stage could finish on the layout of top-route-14 and the top could be
  signed off as it stands. It put in 202 hold buffers instead of 1,804, but
  its detailed route still ended with 202 violations and the extraction
  refused the layout again (``RCX-0577``, 140 faults). It was taken out
  (4f24e0e).
- Keeping the table's registers in a region of the west strip, 47 um by
  49 um above the FIFO macros (bbdc012, top-route-16), made each entry span
  35 um, and the skew on the table's clock gate paths fell from about 290 ps
  to 125 ps. The global route gave -120.9 ps over 589 ends, now on the
  table's own compare-and-allocate logic, but the repair on global routes
  could not route the crowd around the region (overflow 113,486,
  ``GRT-0232``), and the stage stopped. It was taken out (3526cd0).

Sign-off's timing of the routing stage's layout of top-route-14, before any
ECO, in a run of the parasitics, slack and clocks checks alone with the
layout's DEF put in place of the ECO's:

.. code-block:: text

   FAIL  slack        28 of 36 items passed, 268 s
           fail setup/func/SS: -0.036623 ns (at least 0), u_gearbox.cmd_tag[24]$_SDFFE_PP0P_/QN to u_table.g_tag[3].u_gate.u_icg/ENA; 56 of 18751 endpoints miss, by 0.7137 ns in all
           fail output_setup/func/SS: -0.039585 ns (at least 0), u_core_reset.rst_n$_DFF_P_/QN to st_ack_valid; 89 of 417 endpoints miss, by 1.57 ns in all
           fail hold/func/FF: -0.033576 ns (at least 0), u_table.g_tag[13].tag_q[21]$_SDFF_PP0_/QN to u_table.g_tag[21].tag_q[15]$_SDFF_PP0_/SI; 5 of 18747 endpoints miss, by 0.05952 ns in all

5. Open
-------

- In a placement trial outside the flow, the sequencer's tag and stream
  registers were held at the centre of the table's registers during the
  incremental global placement. The entries' stream registers stayed at
  x = 283 um to 293 um, all 96 of them in one cluster that shares its input
  net and its mux, and the tag registers of entry 27 lay from x = 155 um to
  277 um by bit. Placement arranges the table by bit, while its clock is
  gated by entry, so every entry's gated branch spans the whole table. No
  routing was run on the trial.
- The top of the current RTL has no layout that meets setup, and its ECO
  stage does not route clean, so ``make signoff`` stops there. The next fix
  has to keep each table entry's registers within reach of the entry's
  clock gate without crowding the routes. A region for the table that is
  larger than in top-route-16, and that leaves room for the repair's
  buffers, was not run.
- No complete sign-off, gate-level run, hand-off view or own check of the
  top was made for the current RTL. Only sign-off's timing of its routing
  stage was run (above). The figures in the README's table belong to
  a7908f2, apart from the row that names top-route-14.
- ``drc`` at the top keeps its 'tool:' row, with the same 628 markers.
- The bench's bound for a sector cut by power fail (kept when its last beat
  entered 12 or more cycles before it) is its own, and the design kept
  sectors 5 or 6 cycles before. The wait on a command that cannot be taken
  was set up with a full bank only, not with the journal threshold. Nine
  branches stay uncovered: four in the gearbox's power-fail start, three
  in the sequencer's request queue, the age saturation, and two case
  defaults.
