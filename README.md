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

The routed bank, 189.3 x 124.5 um: eight slot pairs along the north and south
edges, each pair facing across its routing channel, and the logic band between
them.

## Targets and results

The table below gives each target of the requirements against its measured
value. All figures come from one build of commit 257a366 in an empty build
folder (runs `bank-signoff-4` and `top-signoff-4`, record
`runs/signoff-4.rst`); the bench figures come from sign-off's bench and
gate-level runs of that build. Run records are in `runs/`.

| Target | Limit | hwb_bank | hwb_top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | not signed off, open on listed misses | bank-signoff-4, top-signoff-4 |
| Withdrawn `fakeram_256x128` in any netlist | none | none | none | `scripts/check_withdrawn.sh` |
| Write rate, `in_cycles_per_unit` | 256 | 256 | 256 | bench, RTL and netlists |
| Drain rate, `out_cycles_per_unit` | 256 | 256 | 256 | bench, RTL and netlists |
| Drain latency, `drain_latency_cycles` | 8 | 7 | 7 | bench, RTL and netlists |
| core_clk setup at SS, 1.111 ns | >= 0 | +93.3 ps | -26.3 ps (46 endpoints) | sign-off slack |
| Hold at SS, TT and FF | >= 0 | +0.6 ps (FF) | +2.4 ps (FF) | sign-off slack |
| core_clk insertion, flat | 600 ps | 196.0 ps (SS) | 582.7 ps (SS), 379.7 ps (FF) | `make check-flat-top` |
| core_clk skew, flat | 100 ps | 22.6 ps (SS) | 125.4 ps (SS), 90.7 ps (FF) | `make check-flat-top` |
| Static IR drop | bank 1 %, top 2 % | 0.41 % (VDD), 0.52 % (VSS) | 1.64 % (VDD), 1.62 % (VSS) | sign-off ir |
| DRC | no class beyond a stock block's | 0 | 6,968 markers in 2 M4 rules, within the bank outlines | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| SLVT share | 32 % of cells | 0 % | 0 % | `scripts/check_floorplan.tcl` |
| Top aspect | 1.6:1 | | 458.68 x 286.74 um, 1.600:1 | check_floorplan |
| Channels between banks | 12 um | | 12.04 and 12.01 um | check_floorplan |
| Bank utilization at floorplan | 52 % | 52 % (189.32 x 124.47 um) | | bank-place-2 |
| Cells at synthesis | estimates 25,000 and 17,000 | 6,668 | 35,522 | sign-off size |
| Macros | 69 | 16 a copy | 5, with 4 bank copies | |

## Status

The bank is signed off (SIGNOFF PASS, bank-signoff-4). The top is not signed
off. Its sign-off (top-signoff-4) leaves these misses, each listed in
`signoff/pending` with its figure and cause:

- setup at SS misses by 26.3 ps on 46 endpoints, all paths from the drain
  port's accept register into the journal and table. The drain handshake
  meets the compare-and-allocate loop within one cycle across the die, and
  needs a register stage with the offer lock held a cycle longer
  (`runs/top-place-8.rst`).
- the core reset's synchronizer feeds two copies of its second stage, which
  the crossing check refuses; the drain port's copy needs a synchronizer of
  its own.
- M4 markers within the bank outlines come from the bank's SRAM supply vias
  and the kit's SRAM abstract, whose pins the top's check does not draw.
- flat clock skew is 125.4 ps at SS against 100 ps, and the channels measure
  12.04 and 12.01 um against 12 um.

The run ended in SIGNOFF FAIL, not OPEN, because it also failed on pending
rows with nothing left under them, now removed, and on the FIFO pointer
crossings, which pass once their clear is listed under `gated_by` (commit
dea7fc2, `--only crossings`). The exit criteria therefore do not hold yet:
criterion 2 holds, criterion 3 holds on RTL and on the final netlists, and
criterion 1 holds at the bank only.

The RTL was frozen at commit 11e828b. It changed once after that, for
review case R16 (merge 2d59968): each reset now passes a two-flop
synchronizer at both edges, and the host side alone decides a FIFO pointer
clear, after a host reset that began just after a core reset ended was seen
to replay old packets. Review cases R15 and R17 held for the plan but not for
the design, whose tests passed unchanged.

The testbench (12 runs) passes on RTL and on the synthesized and final
netlists of both levels. In top-signoff-4 93 % of the drawn mutants and 80 %
of those in control logic were caught, and 96.9 % of lines and 96.8 % of
branches were covered. The survivors are listed in that run's report and have
no better test yet. The Murphi models of the ordering protocol pass (`make
model`, outside CI). The scan shift simulation passes on every chain of both
levels, and the four-state simulation leaves no control output unknown after
reset.

## Building and checking

The repository needs the installed tools only: the `signoff` command, which is
the project's sign-off, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with their versions and steps, with
OpenROAD and OpenSTA, KLayout, Verilator and the ASAP7 kit of
OpenROAD-flow-scripts (`$FLOW_HOME`). `make model` also needs Debian's
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off's lock, design, bench and mutant checks on the top, the bank through global placement with its equivalence proof, the early constraint checks of both levels, the floorplan and scan targets and the withdrawn-SRAM check. `.ci/run` installs what it needs and calls it. |
| `make` | Both levels from RTL to GDS and the hand-off views. |
| `make signoff` | A clean rebuild of both levels, `signoff run` on each, and the project's own checks (scan shift, reset from X, flat timing, floorplan targets, withdrawn SRAM). |
| `make model` | The Murphi models of the ordering protocol. |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level testbench, reference model and the SRAM simulation models |
| `models/` | Murphi models of the ordering protocol |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Floorplan, grid, placement, clock, routing, ECO and view scripts of each level |
| `tools/` | Tool commands, the synthesis script and the tool notes |
| `signoff/` | Sign-off configuration, locked limits and the open items (`signoff/pending`) |
| `scripts/`, `tests/` | The project's own checks and their inputs |
| `doc/` | Specification, interface specification, protocol models, design review, integration notes |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |
