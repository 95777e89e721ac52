First synthesis of bank and top
===============================

1. Run
------

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with LVT
and RVT cells, every register kept under its RTL name and polarity, and the
instantiated clock gates kept. The bank RTL is that of commit 4b73521. The
top RTL was taken from the working tree before it landed, so the top figures
will move with its first commit. The top reads the bank through its Liberty
view at the slow corner.

2. Cell counts
--------------

The counts below are those of the synthesized netlists, before scan cells,
taps and repair. Cell area counts standard cells only.

=========  ======  =========  ==============  ========  =========  ===========
Level      Cells   Registers  Cell area um2   Estimate  Ceiling    Macros
=========  ======  =========  ==============  ========  =========  ===========
hwb_bank   10,785  1,086      1,632.6         25,000    50,000     16
hwb_top    41,513  10,367     6,380.5         17,000    34,000     4 banks, 5
=========  ======  =========  ==============  ========  =========  ===========

The bank has less than half of its estimate. Its outline is sized from this
netlist at 52% utilization, so the bank is 189.32 x 130.95 um rather than the
190 x 138 um of the estimate.

The top has 2.4 times its estimate and exceeds the sign-off ceiling of
34,000 cells. The synthesis summary attributes 27% of its gates to the
sequencer, 13% to the drain beat buffer (2,508 register bits, built twice),
and 11% to the host FIFO's 256-bit operators. The RTL of these units must
shrink before the top can pass sign-off.

3. Timing at synthesis
----------------------

The worst path of each level is given below with its slack under ideal
clocks and wires by fan-out. The synthesis estimate of the layout, which
adds the clock tree and port buffers, misses by 543 ps at the bank and by
43 ps at the top.

=========  ========  ============================================================
Level      Slack ps  Path
=========  ========  ============================================================
hwb_bank   -598      slot SRAM read data through the slot mux and the 128-bit
                     CRC-32 update into ``u_drain.do_crc_q``
hwb_top    -227      ``dr_req_valid`` into ``u_drain_out.descriptor``
=========  ========  ============================================================

4. Size decision
----------------

``UNITS`` stays at 32. The count that the estimates describe, 117,000 cells
in all, is not reached at any allowed value: the banks hold far fewer cells
than estimated (no page state, two 8-way muxes and three CRC-32 trees), and
the cells of each level barely follow ``UNITS``, which sizes the table, the
sequencer's entry state and the slots. Each step of ``UNITS`` by four adds or
removes one slot a bank, that is two SRAMs a bank, so 24 and 36 would give
53 and 77 macros against the 69 that the requirements fix. No logic is added to reach a size.

The table below gives the sizes at 32 units.

=========  ==========  =======  ============
Level      Cells       Macros   Copies
=========  ==========  =======  ============
hwb_bank   10,785      16       4
hwb_top    41,513      5        1
All        84,653      69
=========  ==========  =======  ============

5. Not checked
--------------

Equivalence of these netlists with the RTL was not run here.
