# Meltemi-HWB

Meltemi-HWB is the write-coalescing host write buffer of a DRAM-less client
SSD controller, in the ASAP7 kit at 900 MHz. Host writes arrive as a 256-bit
AXI4-Stream on `host_clk`, cross a 64-entry two-clock FIFO and are geared to
128 bits on `core_clk`. A 32-entry hazard table merges writes to buffered
4 KiB units, four banks of eight SRAM slots hold the units and check and
regenerate the per-sector CRC-32, and a sequencer drains full 16 KiB pages
oldest first to the flash fabric, or every unit in acknowledge order on power
fail. Each slot is two `fakeram_256x64`, so the design holds 69 macros: 16 in
each of four copies of the hardened bank `hwb_bank`, and five at the top
level `hwb_top`.

![hwb_bank routed](runs/hwb_bank_layout.png)

The routed bank, 189.4 x 124.7 um: eight slot pairs along the north and south
edges, each pair facing across its routing channel, and the logic band between
them.

## Targets and results

The table below gives each target of the requirements against its measured
value. All figures come from one `make signoff` of commit 363bc25 on a
fresh clone beside the locked limits, which passed all six of its steps
(runs `bank-signoff-37` and `top-signoff-41`, record `runs/signoff-20.rst`).
The bank's layout equals that of the earlier clean builds since fd3e353
(`runs/signoff-14.rst` to `runs/signoff-18.rst`). A figure marked as
an estimate rests on the typical-only timing views of the SRAMs or on the
SRAM power that the limits give (section "Limits of the checks" below). Run
records are in `runs/`.

| Target | Limit | hwb_bank | hwb_top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | not signed off: SIGNOFF OPEN, on one DRC rule that sign-off misjudges (below) | bank-signoff-37, top-signoff-41 |
| Withdrawn `fakeram_256x128` in any netlist | none | none | none | `scripts/check_withdrawn.sh` |
| Write rate, `in_cycles_per_unit` | 256 | 256 | 256 | bench, RTL and netlists |
| Drain rate, `out_cycles_per_unit` | 256 | 256 | 256 | bench, RTL and netlists |
| Drain latency, `drain_latency_cycles` | 8 | 7 | 7 | bench, RTL and netlists |
| core_clk setup at SS, 1.111 ns | >= 0 | +121.6 ps | +15.7 ps | sign-off slack |
| Hold at SS, TT and FF | >= 0 | +12.7 ps (FF), an estimate, because the path ends at an SRAM data pin | +4.8 ps (FF) | sign-off slack |
| Clock pin slew at TT | 60 ps | | 48.4 ps | sign-off clocks |
| core_clk insertion, flat | 600 ps | 201.9 ps (SS) | 553.7 ps (SS), 347.7 ps (FF) | `make check-flat-top` |
| core_clk skew, flat | 100 ps | 26.6 ps (SS) | 86.3 ps (SS), 66.7 ps (FF) | `make check-flat-top` |
| Static IR drop, estimates | bank 1 %, top 2 % | 0.55 % | 1.64 % (VDD), 1.62 % (VSS) | sign-off ir |
| DRC | no class beyond a stock block's | 0 | 632 markers of M4.S.2, all in the kit SRAM abstract's own pin-to-stripe gaps (`scripts/check_sram_gaps.py` passes) | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| SLVT share | 32 % of cells | 0 % | 284 of 54,885 cells (0.5 %) | `scripts/check_floorplan.tcl` |
| Top aspect | 1.6:1 | | 458.73 x 286.74 um, 1.600:1 | check_floorplan |
| Channels between banks | 12 um | | 12.00 um (all four) | check_floorplan |
| Bank utilization at floorplan | 52 % | 51.8 % (189.36 x 124.74 um) | | check_floorplan |
| Cells at synthesis | estimates 25,000 and 17,000 | 6,668 | 35,881 | sign-off size |
| Macros | 69 | 16 a copy | 5, with 4 bank copies | |

## Status

The design is not signed off. The bank is signed off (SIGNOFF PASS,
bank-signoff-37). The top ends in SIGNOFF OPEN (top-signoff-41), with every
check passed but the DRC rule M4.S.2, which stands in `signoff/pending` with
a reason that starts with 'tool:'. It is the only open item of sign-off.

One weakness was found by reasoning and has not been seen in a run. The
sequencer's order list drops a leaving page one or two cycles after the page
state does. When a page is accepted in the cycle in which the last unit of
another page is freed, the freed entry can lead a new page while the list
still holds the old page's place. A command that then waits for a slot in
that bank can force the new page instead of the bank's oldest page, which
interface specification section 5.3 asks for. The new unit then drains
alone and no data is lost. No testbench case reaches it.

The RTL changed twice more after freeze, each time for a failing testbench
run. The later change (367caaa, `runs/signoff-19.rst`) keeps a stream's new
page open when it is created in the cycle in which another page's acceptance
reaches the sequencer. The sequencer keeps the leader entry of a stream's
last page after that page closes, and the acceptance had cleared the open
flag of every stream whose kept leader named the accepted page, so the new
page took no more units and the stream's next unit started another page.
An acceptance, drop or remap now closes a stream's page only while it is
that stream's open page and was not created in the same cycle. The
`remap_age` run ends with cases that sweep the acceptance across the new
unit's allocation in another bank, in the same bank and after a remap with
the age limit at 0. All three fail on the design before the fix and pass on
the fixed design.

The earlier change came from `runs/bench-seeds-2.rst`. With `host_clk` at
3.0 ns, seed 3 of the power-fail run never saw `st_flush_done` rise: the
oldest unit was freed in the cycle of the flush's first journal read, and
the flush then skipped the next unit unread. The journal's flush pointer now steps past a freed head
only while no flush read is under way (10a5efe). A directed case of the
power-fail run (cd36fdb) frees a drained head unit, held by a lookup, at
every cycle from 8 before to 48 after the power fail. On the design before
the fix it failed at one release cycle at the specified clocks and at 3.0
and 4.444 ns, and it passes on the fixed design. Five more sweeps of the same
run (c0f6621) free dead and held units around the flush start in other
ways, and three of them also fail on the design before the fix.

The one-gate change moved the top's layout, and its routing stage fell from
+0.8 ps to -121.2 ps at the table's clock gate enables, because setup repair
on global routes stopped where each step cost more area than its default
price (`runs/top-route-19.rst`). Setup repair of the top now spends up to
20 % of area for each percent of the period (6213d14). After the open-page
fix the ECO stage's setup repair reached +0.5 ps at two of those enables,
and its hold buffers and new wires left them at -4.1 ps (top-signoff-38).
The ECO's setup repair now aims 10 ps past zero (9c06467), and sign-off
reads +15.7 ps (top-signoff-41).

The slow host clock reset case (`reset_pair_slow_host` in earlier builds)
was a fault of the bench and of the specification, not of the design
(`runs/bench-seeds-2.rst`). The interface specification now asks for every
reset to last 8 cycles of each clock and for the host to cut any packet that
it begins while `core_rst_n` is low (sections 2 and 10), and the reset runs
pass with `host_clk` periods from 2.222 to 4.444 ns.

The lookup walk fix of e9483fd left the top's first layout 51.4 ps short of
setup at the hazard table's clock gates, because placement lays the table
out by bit along the middle channel while its clock is gated by entry. Every
clock gate whose registers lie more than 60 um apart is now copied into each
group of them after global placement, and the routing stage meets setup and
hold. The ECO stage repairs to port budgets 10 ps tighter than the
constraints, with SLVT cells free, because sign-off read the drain port's
inputs 7 ps later than the layout's timer, and it splits any register clock
leaf net over 60 ps of slew at SS. The fixes and the trials that were
dropped are in `runs/signoff-11.rst`.

The DRC row was tried again with sign-off 1.6d in top-signoff-7 to
top-signoff-10, which gave the same 628 markers on the layout of the RTL
before the fix, and in top-signoff-12, which gave 644 on the layout of 448aaf0. With sign-off 1.6d
installed again, its DRC alone gave the same 644 on the same layout
(top-drc-13, record `runs/top-drc-13.rst`), and so did top-signoff-14. The
layout of 6213d14 gave 640 in top-signoff-15, with the same sign-off
installation, and every one lies in such a gap. On two later build
machines the same layout gave the same 640 (top-signoff-18, top-signoff-19
and top-signoff-26), and so did top-signoff-30 and top-signoff-35, with
sign-off 1.6d still installed, and top-signoff-36 and top-signoff-37 on a
third new machine. The layouts after the open-page fix gave 632, in
top-signoff-38 (367caaa), top-signoff-40 and top-signoff-41 (9c06467 and
363bc25, one layout), each one in such a gap.

The bank's GDS carries the LEF pins of its 16 SRAMs as metal, because the
kit's `fakeram_256x64` has no layout, and without them the bank's via pads on
the SRAM supply pins stood alone at the top (6,550 M4.W.3 markers in the
first run of this build). With the pins drawn, the top's deck finds 640
M4.S.2 markers in top-signoff-15, every one in the kit abstract's own 24 nm gap between a
signal pin and the supply stripe on its track. Sign-off leaves markers inside
a black box's pins unjudged only where the level's own DEF places the black
box, so it judges these at the top and not in the bank's own run. The own
check `scripts/check_sram_gaps.py` (`make check-sram-gaps`) stands in: it maps
every M4.S.2 marker of the top's run into the abstract it lies in and passes
only if each lies in such a gap (632 of 632 in top-signoff-41). The deck runs on a sample of
each die's 10 um windows, 267 of the top's 1,334 and 50 of the bank's 247.
Twelve other draws of the top's layout and thirteen of the bank's
(`runs/drc-draws-1.rst`, `runs/drc-draws-2.rst`) found the same rule alone at
the top, in 426 to 610 markers a draw, every one in such a gap, and nothing
at the bank. With the overlaps, about 72 % of the top and 69 % of the bank
have been through the deck.

The project's own checks pass on the build of 363bc25: scan shift on every
chain, the four-state run after reset, flat timing of both levels in both
modes at SS and FF, the floorplan and scan targets of both levels, the SRAM
gap check and the withdrawn-SRAM check. On that build exit criterion 2
holds, criterion 3 holds on RTL and on the final netlists, and criterion 1
holds at the bank only.

The RTL was frozen at commit 11e828b. It changed five times after that,
each time for a reason from a report or a failing testbench run. For review case R16 (merge 2d59968) each
reset passes a two-flop synchronizer at both edges, and the host side alone
decides a FIFO pointer clear. After top-signoff-4 (commit 8786d91) the
sequencer registers the drain handshake itself, an issued unit's tag and
stream follow its descriptor a cycle later, and one core reset synchronizer
with a single second stage gates every core port: the top had missed setup
by 26.3 ps on the handshake across the die, and the crossing check refused a
first stage shared by two second stages. The bench passed unchanged. A
third change (e9483fd) came from a failing testbench case: a lookup that
stepped past a newer copy lacking the sector read the older copy's drain
flag a cycle late and missed where the interface specification gives a hit,
and an empty newest copy freed in the cycle of the compare ended the walk
with a miss. The walk now judges every copy by the table as it stood at the
lookup's first steps. The fourth (10a5efe) is the journal's flush pointer
above, and the fifth (367caaa) the open page above.

The testbench runs were also run with other seeds and clock periods
(`runs/bench-seeds-1.rst`): 1,000 of 1,000 runs of the bench of 1f79f0e
passed, and 940 of 960 of the bench of 7a54a2f, whose 20 failures were the
slow host clock reset case above. The first round found three timing assumptions
of the bench that the specification does not support, which were removed,
and a page age counted in ticks of 256 cycles where the interface
specification said core cycles, which that specification now gives as a
window that the bench checks. A second round (`runs/bench-seeds-2.rst`)
passed every run of the reset runs from 2.222 to 4.444 ns and found the
journal flush fault. It listed two misses of the bench at clocks outside
the specification: `power_fail` at a `core_clk` period of 2.0 ns, where the
bench's bound on a sector's write start does not hold, which stays open, and
`core_reset` at a `host_clk` period of 6.0 ns, where no buffered sector is
left to look up, which the fourth round mended. A third round (`runs/bench-seeds-3.rst`) ran 5,060 runs of
the bench of 1dfa2c2 at new seeds, at the specified clocks, with `host_clk`
at 3.0, 3.8 and 4.444 ns and with `core_clk` at 0.8 and 2.0 ns. Two
`core_reset` runs at 3.8 ns failed on a fault of the bench. A packet whose
last beat was taken while both resets were low was expected to keep its
early sectors, although a reset of both domains empties the design. With
the bench of 50841e2 all 5,060 runs pass. A fourth round
(`runs/bench-seeds-4.rst`) ran 5,120 runs of the bench of 2aef871 at new
seeds, with `host_clk` from 2.5 to 6.0 ns and with `core_clk` from 0.95 to
2.5 ns. Its 28 failures were all `core_reset` at a `host_clk` period of
6.0 ns and were the bench's. The run looked for a buffered sector once, at
a fixed time, which at that clock can come after the last page has drained,
and the model counted packets that an earlier core reset had already lost
among the three that the next one may lose. With the bench of 61f4ac1 every
run passes, and so do 1,120 reset and power-fail runs at the third round's
clocks outside the specification.

The testbench (12 runs) passes on RTL and, at 363bc25, on the synthesized
and final netlists of both levels. Its `errors` run sets `+regfile_fault`, with which
the register-file model stores one marker word with bit 0 inverted, so that
a sector can pass the host CRC and fail the bank's own check. That is the only
way to reach the poison bits from the ports, and the run poisons and clears
every sector of every slot.

In top-signoff-41, as in top-signoff-37, top-signoff-36, top-signoff-35,
top-signoff-30, top-signoff-26 and top-bench-25,
all 30 mutants of the general draw were caught, and 16 of the 20 in control
logic (80 %), and 99.0 % of lines and 99.1 % of branches were covered. The
cases added before (power fail across packet entry, CONFIG and dropped
packets, host resets inside dropped packets, lookups across a drain end and
across an empty copy's free, empty units at a drain acceptance, and drain
requests around the last seven beats) had raised these from 96.9 % and
96.8 % in top-signoff-10 to 98.3 % and 98.7 % in top-signoff-19. Two
power-fail sweeps at the start of a write packet then reached the gearbox's
three branches for a power fail that comes after a command is presented or
accepted and before its first sector is taken (`runs/bench-coverage-1.rst`).
Six branches stay uncovered. Three are in the sequencer's transfer queue,
which by reasoning, not by proof, no request can reach, because the drain
port takes a request only once the leading transfer has no unit left to
issue. The others are the saturation of a page's age stamp, which no run
lasts long enough to reach, and two case defaults for state codes that the
design never loads. Four control mutants survive, because no case at the
ports was found that tells them from the design: a drain output that takes a
bank's beats as valid with no unit outstanding (90), a remap that no longer
bars a new unit from the closed page (105), a bank drain handshake that stays
ready for a cycle after taking a command (106), and a write data clock gate
that also opens without a beat (108). Mutant 106 is the bank's mutant 102
in bank 2, which the bank's own testbench catches (below), but the top's draw
counts only the top-level bench. By reasoning, not by proof, each of the four
is equivalent at the top's ports:

| Mutant | Why no case at the ports can show it |
|---|---|
| 90 | A bank sends drain beats only for a command. The drain output counts the unit two cycles after the sequencer issues it, before its first beat, which leaves the bank four cycles after the command's handshake at the earliest, and stops counting it at its last beat, so no bank beat is valid while the count is zero. |
| 105 | A remap clears the stream's open flag in the same step that marks its page remapped, and a new page clears its own flag, so the term it removes is never true where it is read. |
| 106 | The sequencer sets a bank's command valid only while it is low, so it is low in the cycle after every handshake, which is the only cycle in which the mutant's ready differs. |
| 108 | The registers behind the gate are read only in the cycle after a beat or a sector end, when they hold that beat's values in both versions, because the bank's port rules (specification, section 3.5) give a sector's 32 beats in consecutive cycles and the top keeps to them. |

Copies of the RTL with each of the four put in by hand ran the twelve runs
of the bench of that time and 94 extra seeded runs with a hash of every
output per cycle, with no difference.

The bank has a testbench of its own, `tb/hwb_bank_tb.sv`, which drives
`hwb_bank` alone at its ports and checks it against the port rules of the
specification (section 3.5) with a model of every slot: drain and lookup
data, flags and CRC, first-beat latencies, waits on pending sectors, the
holds, the two-command drain queue, the lookup busy and ready windows, held
outputs between beats and reset in traffic. Its four runs (directed, two
random seeds, reset) take under 0.4 s each, and random seeds 1 to 400,
reset seeds 1 to 150 and directed seeds 1 to 20 passed as well in direct
runs of the simulator (`runs/bench-seeds-1.rst`). It runs
as an extra bench of the bank's sign-off, which counts it for coverage and
mutants but not at a release, and in the landing checks. Its
reset run first failed on the design, because the specification gave the
bank's outputs their reset values one cycle too early. The bank registers
`core_rst_n` once, and the specification was corrected. Its directed cases of
control messages at a sector end showed that an open or free at the sector
end's own edge leaves the sector poisoned and not written, which the
specification now states. The top never sends such a message.

In bank-signoff-14, as in bank-signoff-12, all 30 mutants of the bank's draw were caught, and all 20
in control logic, with lines and branches fully covered. The top-level bench
alone, which is what binds at a release, catches 93.3 % and 90 %. It leaves
the four mutants that the bank's testbench now catches: the lookup's busy
flag held low (11), the lookup output clock gate held open (21), a slot-0
sector that stops being pending whenever the flags update (96), and the drain
command ready not dropped after a command is taken (102). The top never
drives the bank in the ways that tell these apart. The bank's testbench takes
lookups only on written sectors and no read between a message that clears a
sector and the end of its write, whose outcome the specification leaves
undefined.

The Murphi models of the ordering protocol pass (`make model`, outside CI). The scan shift simulation
passes on every chain of both levels, and the four-state simulation leaves
no control output unknown after reset.

## Limits of the checks

Sign-off states in its notes what each check estimated or left out. The
table below gives those of bank-signoff-37 and top-signoff-41, which are the
same as in the earlier clean builds.

| Check | What it estimated or left out |
|---|---|
| Timing | The SRAM timing views are typical only, so paths that touch an SRAM are estimates. The worst setup paths of both levels and the top's worst hold paths touch none, and the bank's worst hold path at FF ends at an SRAM data pin. The top times the banks through their Liberty views. One set of RC rules serves the slow and the fast corner. |
| Equivalence of RTL and netlist | Compared with `scan_en` low, without the scan outputs. 96 of the bank's 4,931 compare points (the drain CRC state) and 102 of the top's 28,169 (the write FIFO's CRC check terms) rest on 20,000 random cycles, not on a proof. The landing checks prove the bank's placed netlist equivalent to its RTL, with `scan_en` low (`tools/README.rst`). |
| Power and IR drop | Each SRAM counts with the power that the limits give, so both are estimates. Activity comes from the workload run without cell delays, so glitch power is left out. The IR check is static, with ideal supplies at the listed source points. |
| DRC | The deck runs on a sample of 10 um windows. The SRAMs have no layout and are drawn as their LEF pins. The kit has no antenna rules. |
| LVS | The kit has no LVS deck. Metal and vias of the GDS are traced to the cells' pins and no device is extracted. The top traces the bank to its pins only. |
| Crossings | Structure only. Gray coding, pulse widths and data stability are left to the bench, and crossings inside `fakeregfile_64x64` are not seen. The shift mode is not searched. |

## Building and checking

The repository needs the installed tools only: the `signoff` command, which is
the project's sign-off, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with their versions and steps, with
OpenROAD and OpenSTA, KLayout, Verilator and the ASAP7 kit of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off's lock, design, bench, coverage and mutant checks on the top, the coverage and mutant checks of the bank with its own testbench, the bank through global placement with its equivalence proof, the early constraint checks of both levels, the floorplan and scan targets and the withdrawn-SRAM check. `.ci/run` installs what it needs and calls it. |
| `make` | Both levels from RTL to GDS and the hand-off views. |
| `make signoff` | A clean rebuild of both levels (the top through its timing ECO), `signoff run` on each, and the project's own checks (scan shift, reset from X, flat timing, SRAM abstract gaps, floorplan targets, withdrawn SRAM). |
| `make model` | The Murphi models of the ordering protocol. |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level testbench, reference model, the bank's own testbench and the SRAM simulation models |
| `models/` | Murphi models of the ordering protocol |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Floorplan, grid, placement, clock, routing, ECO and view scripts of each level |
| `tools/` | Tool commands, the synthesis script and the tool notes |
| `signoff/` | Sign-off configuration, locked limits and the open items (`signoff/pending`) |
| `scripts/`, `tests/` | The project's own checks and their inputs |
| `doc/` | Specification, interface specification, protocol models, design review, integration notes |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |
