Top DRC tried again on the layout of 448aaf0
============================================

1. Run
------

The sign-off command was installed again on this machine at version 1.6d,
so its DRC was run once more, alone (``signoff run signoff/hwb_top.toml
--only drc``), on the top's layout of the clean build of commit 448aaf0, the
same GDS as in top-signoff-12.

2. Result
---------

The deck gave the same 644 markers of M4.S.2 and no other rule beyond a
stock block's, and the run ended in SIGNOFF PARTIAL, with drc open on the
'tool:' row alone.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 681 s
         fail rule/M4.S.2: 644 of 'Min. horizontal spacing between M4 : 40nm'
         note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
         note: the deck ran on 267 of the die's 1334 windows; --seed draws others

The own check ran on this run's markers and passed:

.. code-block:: text

   SRAM GAPS PASS hwb_top: 644 M4.S.2 markers read, 644 inside pin-to-stripe gaps, 0 outside (35 gaps in fakeram_256x64, 4 banks of 16 SRAMs)

3. Decision
-----------

The row ``hwb_top:drc:rule/M4.S.2`` stays in ``signoff/pending`` with its
reason unchanged in substance. The command still judges the kit SRAM's own
pin-to-stripe gap at the level above the bank, where the bank's GDS carries
the SRAM's LEF pins, and leaves it unjudged in the bank's own run. No other
check was run, and the other windows of the die were not drawn.
