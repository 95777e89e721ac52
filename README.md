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
value. Bank figures come from the bank's third sign-off run and top figures
from the top's third, both on the layouts of commit 4904ed3 (RTL of the
freeze); the bench figures come from sign-off's bench and gate-level runs of
those runs.
Run records are in `runs/`.

| Target | Limit | hwb_bank | hwb_top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | not signed off, open on listed misses | bank-signoff-3, top-signoff-3 |
| Withdrawn `fakeram_256x128` in any netlist | none | none | none | `scripts/check_withdrawn.sh` in CI |
| Write rate, `in_cycles_per_unit` | 256 | 256 | 256 | bench, RTL and netlists |
| Drain rate, `out_cycles_per_unit` | 256 | 256 | 256 | bench, RTL and netlists |
| Drain latency, `drain_latency_cycles` | 8 | 7 | 7 | bench, RTL and netlists |
| core_clk setup at SS, 1.111 ns | >= 0 | +93.3 ps | -152.7 ps | sign-off slack |
| Hold at SS, TT and FF | >= 0 | +0.6 ps (FF) | -22.6 ps (FF) | sign-off slack |
| host_clk setup at SS, 2.222 ns | >= 0 | | +835 ps (router's timing) | top-route-3 |
| core_clk insertion, flat, SS | 600 ps | 175 ps (bank alone, sign-off) | 644.6 ps | `make check-flat-top` |
| core_clk skew, flat | 100 ps | 13 ps (bank alone, sign-off) | 158.3 ps (SS), 135.3 ps (FF) | `make check-flat-top` |
| Static IR drop | bank 1 %, top 2 % | 0.54 % | 4.39 % (VSS) | sign-off ir |
| DRC | no class beyond a stock block's | 0 | 7,926 markers in 3 rules | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| SLVT share | 32 % of cells | 0 % | 0 % | `scripts/check_floorplan.tcl` |
| Top aspect | 1.6:1 | | 458.68 x 286.74 um, 1.600:1 | check_floorplan |
| Channels between banks | 12 um | | 12.04 and 12.01 um | check_floorplan |
| Bank utilization at floorplan | 52 % | 52 % (189.32 x 124.47 um) | | bank-place-2 |
| Cells at synthesis | estimates 25,000 and 17,000 | 6,668 | 34,529 | `runs/synthesis-1.rst` and later |
| Macros | 69 | 16 a copy | 5, with 4 bank copies | |


## Status

The bank is signed off (SIGNOFF PASS, run bank-signoff-3, commit 4904ed3).
The top is not signed off. Its sign-off leaves five checks open on listed
items (top-signoff-3): its layout misses setup at SS by 152.7 ps on
one-cycle paths of 250 to 440 um between the gearbox, hazard table, lookup
and sequencer, misses hold at FF by 22.6 ps, misses the flat clock insertion
and skew targets, drops 4.39 % on its grid against 2 %, and has DRC markers
on M6 from the grid's via stacks and on M4 within the bank outlines. Each
miss stands in `signoff/pending` with its figure and cause. The run itself
ended in SIGNOFF FAIL on one stale pending row, which it had made stale by
recording the top's figures; the row is removed and the record check passes
(`runs/top-signoff-3.rst`). The exit criteria
therefore do not hold yet: criterion 2 holds and criterion 3 holds on RTL and
netlists, criterion 1 holds at the bank only.

The RTL is frozen at commit 11e828b. Later RTL changes need a reason from a
report, a review or a failing test; the top's setup misses are such a
reason, since they need registers at the unit edges.

The testbench (12 runs) passes on RTL and on the synthesized and final
netlists of both levels. In the top's third run 90 % of the drawn mutants
and 80 % of those in control logic were caught, and 96.9 % of lines and
96.8 % of branches were covered. The Murphi models of the
ordering protocol pass (`make model`, outside CI). The scan shift simulation
passes on every chain of both levels, and the four-state simulation leaves
no control output unknown after reset.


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
