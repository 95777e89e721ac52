Own sign-off checks on the routed levels
========================================

1. Run
------

The project's own checks were run on the routed layouts of commit 4904ed3,
the same layouts as the bank's third and the top's second and third sign-off
runs, with the make targets of ``scripts/checks.mk``. Flat timing read each
level's final netlist and sign-off's parasitics at SS and FF, each bank copy
with its own.

2. Results
----------

The table below gives each check's verdict line.

================  =========  ==================================================
Target            Verdict    Lines from the output
================  =========  ==================================================
check-scan-bank   pass       ``SCAN SHIFT PASS hwb_bank: 4 chains shifted with
                             their recorded lengths and inversion``
check-scan-top    pass       ``SCAN SHIFT PASS hwb_top: 22 chains shifted with
                             their recorded lengths and inversion``
check-reset-x     pass       ``RESET X PASS hwb_top: every output and listed
                             control register known after reset``
check-flat-top    fail       ``FLAT TIMING FAIL hwb_top: 9 of 16 items missed,
                             4 of 4 sessions failed``
check_floorplan   fail       ``FAIL  channels  4 channels between banks, widths
                             12.04 12.04 12.01 12.01 um (at most 12.0)``
================  =========  ==================================================

The flat timing of the top, by mode and corner, is given below.

=====  ======  ==========  =========  ==========  =========
Mode   Corner  Setup WNS   Hold WNS   Insertion   Skew
=====  ======  ==========  =========  ==========  =========
func   SS      -152.7 ps   +3.0 ps    644.6 ps    158.3 ps
func   FF      +170.2 ps   -22.6 ps   449.2 ps    135.3 ps
shift  SS      +428.0 ps   +3.0 ps    644.6 ps    158.3 ps
shift  FF      +770.7 ps   -22.6 ps   449.2 ps    135.3 ps
=====  ======  ==========  =========  ==========  =========

3. Cause
--------

The setup and hold misses are those of the top's own sign-off run: one-cycle
paths between the gearbox, the hazard table, the lookup and the sequencer,
and hold between the table's tag registers and the sequencer at FF. The
latest clock pins are the table's gated tag registers, the earliest the
drain output's and the sequencer's, and the banks add about 60 ps of their
own spread. The channels miss by 0.04 um because the floorplan rounds the
east column and north row of banks up to the routing track.

4. Not checked
--------------

The checks were not repeated on the ECO database ``6_eco``, which sign-off
does not read. The four-state check runs on RTL only.
