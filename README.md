# Jialing-HOC

Jialing-HOC is the HDR graphics overlay composer of a 4K set-top SoC's display path, built as one flat
ASAP7 hard macro, `jialing_hoc`, for 1.125 GHz. Video arrives as 12-bit PQ R'G'B' over AXI4-Stream,
graphics as premultiplied 8-bit sRGB RGBA in 128-bit bursts from the fetch engine, and the block blends
the two in 20-bit linear light and re-encodes the result to PQ for the display encoder, one pixel per
cycle with a fixed latency of 13 cycles. Control is AHB-Lite on a 400 MHz fabric clock. The outline is an
L around the encoder's hard macro, with four line buffer SRAMs and one statistics SRAM.

![Routed block (run P14)](doc/images/jialing_hoc_routed.png)

The routed block of run P14: line buffer SRAMs in the southwest corner, the statistics SRAM upright at
the north edge, the encoder's notch at the northeast, and the curve file's read buses crossing the
hub south of the notch. The placed trial of run P3 is in `doc/images/jialing_hoc_placed.png`.

## Status

The design is **not signed off**. The figures below come from run P14: `make signoff` at commit
`013052d`, which built the RTL of the freeze (`c42888a`) to the GDS and the hand-off views at eight
threads and then ran `signoff run signoff/jialing_hoc.toml`. P14 ran in the clone where the
clean-checkout run P13 (commit `6ee1c78`, `build/` empty, 1 h 32 min to the GDS and views) had built
every stage; it reran the ECO stage and everything after it, and kept the stages whose inputs had not
changed. Sign-off's verdict was **SIGNOFF FAIL**, on one item: setup at SS in `func` missed by 6.8 ps
at the enable of one copied clock gate (`clock_gate_copy_141/ENA`, one of 23,520 endpoints). The other
28 checks passed, the `rtl` check (7 of 7) and the `record` check against run P12 (18 of 18) among
them. That item now stands in `signoff/pending` with its figure and cause.
The project's checks passed on the same database: `make signoff` ran them after sign-off (`SCAN PASS`,
`XCHECK PASS`, `check_layout: PASS`, `check_liberty_views: PASS`, and the curve file report), and the
target failed on sign-off alone, 61 minutes after P14 started.

| Target | Required | Measured (run P14) | Source |
|---|---|---|---|
| core clock, setup with 5% OCV | 889 ps, slack >= 0 | **-6.8 ps at SS** (one endpoint, listed in `signoff/pending`), +128.1 ps at TT, +174.0 ps at FF (func) | sign-off `slack` |
| hold at SS, TT and FF, both modes | slack >= 0 | +23.4 ps SS, +13.2 ps TT, +5.1 ps FF, in func and shift | sign-off `slack` |
| fabric clock and scan shift | 2.5 ns and 10 ns, slack >= 0 | met; shift setup +5.08 ns at SS | sign-off `slack` |
| throughput | >= 1,000 pixels per kcycle | 1000 | bench `workload` |
| latency, input to output | <= 16 cycles | 13 | bench `workload` |
| cells | about 48,000 (estimate) | 75,596 at synthesis, 76,535 placed with trees, scan and repair | sign-off `size`, `placement` |
| outline | die at most 39,240 um2 | 234.36 x 167.4 um, 39,232 um2 | sign-off `goals` |
| SLVT share | <= 35% | 24.2% of 76,535 cells | `make layout-check` |
| starting utilization | 53% over the L | 52.8% at the floorplan, 56.6% routed | floorplan stage, `make layout-check` |
| curve file (register file) | report area and read slack | 2075.4 um2 in 12,939 cells (2136 registers, 470 clock gates, 397 of them copies); worst read path +15.8 ps at SS | `make curve-file-report` |
| bench | every run passes | 16 of 16 on RTL; 24 of 24 gate-level on both netlists | sign-off `bench`, `gatesim` |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | 97.2% lines, 97.3% branches, one exclusion with its reason | sign-off `coverage` |
| static IR drop | <= 3% per rail | 1.27% on VDD and 1.29% on VSS (9.0 mV at most), fed at the M9 pins, 3 mW per SRAM | sign-off `ir` |
| signal layers | M1 to M7, M8 and M9 for supplies | no signal wire above M7 | sign-off `routing` |
| DRC, LVS | clean | 0 router markers; the kit's deck finds no marker outside the rules that stock blocks break (41,910 such markers); LVS traces every pin | sign-off `routing`, `drc`, `lvs` |
| antennas | clean | not applicable: the kit has no antenna rules | sign-off `antenna` |
| clock trees | skew <= 10% of the period, insertion <= 500 ps at SS | core_clk skew 64.5 ps SS, 46.7 ps TT, 38.9 ps FF; insertion 376.8 ps at SS (mean 344.6 ps); fabric_clk skew 3.6 ps | `make layout-check` |
| clock-pin slew of registers | <= 60 ps at TT | 44.4 ps | sign-off `clocks` |
| scan | eight chains, no chain across domains | 8 chains, 10,840 stages, shift passes on the final layout | `make scan-sim-final` |
| control outputs after reset | never unknown | 6 of 6 known from the third edge after reset | `make xcheck` |
| hand-off views | committed views equal the rebuilt ones; Liberty agrees with the block | 7 of 7 views equal (`signoff run --only rebuilt` on P14's build); Liberty check passes at SS, TT and FF | sign-off `rebuilt`, `make liberty-check` |
| power | report | 60.2 mW on the workload at 889 ps (clock 7.3 mW, leakage 0.94 mW, SRAMs 30.8 mW as stated) | sign-off `power` |

The cell count is above the plan's estimate of 48,000, with the sizing parameter `CURVE_ENTRIES` at
40, the smallest count that holds the three standard curves (32 cannot, see the block plan). The
synthesis at 48 entries gave 79,575 cells. The larger units are the BT.709-to-BT.2020 matrix, the
curve file and the graphics gain and blend. The design is neither padded nor cut to meet the estimate.

The block is one flat level, so flat timing across a hierarchy does not apply to it, and sign-off's
`levels` check reads not applicable.

**RTL freeze.** The RTL is frozen as it stands in commit `c42888a`; the block plan says so under *RTL
freeze*. An RTL change needs a reason from a report, a review finding or a failing test, named in its
commit message. The layout and every figure above are of that RTL.

**Clock trees and scan order.** The core clock tree of the first full pass (run P9) missed its skew
budget because the curve file's gates each clocked one flop in every bit slice, so each gated net
spanned the whole file. The tree stage now copies every gate whose registers spread over 30 um or
number over 16, builds the tree over the gates as sinks, and aligns the gated and ungated subtrees
with one step of delay buffers (run P11). Once the tree is built, each scan chain is reordered along
it, which took the hold buffers from 9,150 to 1,208 at the tree stage (run P11 and the
stage log of P13). An RTL variant whose gating follows the slices was laid out to the tree stage and did
not do better, so the RTL stayed frozen.

| Figure | Run P9 (RTL of `53f84c6`) | Run P14 |
|---|---|---|
| hold buffers at the tree stage, global route, ECO | 9,150, 250, 394 | 1,208, 17, 88 |
| tree cells added at the tree stage | 2,594 | 1,422 |
| placed cells, cell area | 85,779, 12,262 um2 | 76,535, 11,415 um2 |
| core_clk skew at SS, TT, FF | 104.4, 93.3, 88.4 ps | 64.5, 46.7, 38.9 ps |
| core_clk insertion at SS (latest register) | 496.6 ps | 376.8 ps |
| power on the workload | 66.0 mW | 60.2 mW |

Open items and what was not checked:

- `slack` (sign-off, in `signoff/pending`): setup at SS in `func` misses by 6.8 ps at
  `clock_gate_copy_141/ENA`. The ECO stage's slew repair, which now keeps 10% to spare after run P13
  found four copied gates' enables at 328 ps against 320 ps, put a buffer on that gate's enable net.
  The stage times on parasitics from before its new routes, read the enable paths more than 10 ps
  clear, and so gave none of them SLVT cells. Four enables missed in the same way in run P12, before
  the stage had the swap. The next run needs the swap to see the routed enable nets, or a wider
  margin for it.
- A run of `make signoff` from an empty `build/` at the current commit has not been made. P13 made
  one at `6ee1c78` (1 h 32 min to the GDS and views, sign-off 17 min) and failed only on those four
  slews (`runs/p13_clean_checkout.rst`); P14 reran the stages from the ECO stage on in the same clone.
- The hand-off views in `views/` were copied from P14's build and compared with it by
  `signoff run --only rebuilt`, after P14's whole sign-off, which ran before the configuration listed
  them. `signoff run --release` has not been run, since an item is open.
- Hold is met with little to spare (+5.1 ps at FF).
- The SRAMs have typical views only, so paths through them, their power and the IR drop are
  estimates, as sign-off notes. The Liberty views give late clock-to-output delays only.

## Hand-off views

`make views` writes the views that chip integration receives from the final database, and
`doc/integration.rst` says how to place and connect the block with them.

| View | File | Committed in `views/` |
|---|---|---|
| LEF abstract: pins on their layers, M1 to M7 obstructed over the L only, the encoder's notch free, supply pins on M9 | `jialing_hoc.lef` | yes |
| Liberty at SS, TT and FF, each written in its own session with one corner loaded, with the trees built, from the functional SDC without `set_driving_cell` | `jialing_hoc_SS.lib`, `jialing_hoc_TT.lib`, `jialing_hoc_FF.lib` | yes |
| SDC of each mode, as sign-off reads them | `jialing_hoc_func.sdc`, `jialing_hoc_shift.sdc` | yes |
| output pin order for the encoder | `jialing_hoc.m_video_order.csv` | yes |
| GDS with fill, merged with the cells' layouts (the SRAMs are empty cells) | `jialing_hoc.gds` | no, rebuilt |
| netlist without and with physical cells | `jialing_hoc.v`, `jialing_hoc.physical.v` | no, rebuilt |
| SPEF, one extraction for every corner, since the kit has one set of rules | `jialing_hoc.spef` | no, rebuilt |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | block plan (the specification), interface specification, floorplan and clocking, integration notes, design review, curve error table |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact reference model, standard curve tables, vector generator |
| `tb/` | self-checking top-level testbench and the project's models of the SRAM and clock gate cells |
| `tests/cases/` | bench scenarios and the vectors that `model/gen_cases.py` generates from them, and the scripts that make the bad inputs of the project's own checks |
| `tests/unit/` | unit checks of the division by 255 |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/` | ORFS synthesis settings, the project's stages from floorplan to GDS and views, checks and reports |
| `views/` | the text views for chip integration, as built from the signed-off layout |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |

## Tools

The flow uses the machine's OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3. Sign-off is the installed `signoff`
command, and only its `SIGNOFF PASS` counts as signed off. `.ci/run` installs the Debian packages that
the scripts use and checks that the tools are present.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: vectors against the model, model self-test, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates the bench vectors from `tests/cases/*.json` |
| `make bench` | `signoff run signoff/jialing_hoc.toml --only lock,design,bench` |
| `make place-report` | synthesis, floorplan, placement and the placed reports under `build/place/reports` |
| `make scan-sim` | stitches the eight scan chains on the placed database and simulates shift through every chain |
| `make cts` | clock trees, the chains reordered along them, and timing repair |
| `make global-route` | global routing with repair on its parasitics |
| `make gds` | detailed routing, the ECO stage on extracted parasitics, fill, the final database, DEF and netlist under `build/final`, and the GDS |
| `make final-image` | the picture of the routed block |
| `make curve-file-report` | cells, area, SLVT share and worst read-path slack of the curve file on the final layout with extracted parasitics |
| `make views` | the hand-off views under `build/views` (see below) |
| `make views-update` | copies the text views into `views/`, where sign-off compares them with the rebuilt ones |
| `make liberty-check` | times every port group from each corner's Liberty view and from the block, and fails on a difference over 2 ps or 1% |
| `make scan-sim-final` | the shift simulation through every chain of the final layout |
| `make xcheck` | the four-state reset check of the control outputs (Icarus, on the synthesized netlist) |
| `make layout-check` | utilization over the L, the Vt mix, and the clock trees' skew, insertion delay and slews at SS, TT and FF on extracted parasitics |
| `make signoff` | everything to the GDS and the views, then the whole `signoff run`, the five checks and reports above from `make curve-file-report` on; fails if any fails |

`make ci` passed in 25 minutes on a clean clone of commit `786d03d`, run as `.ci/run` with an empty
environment and `HOME`. `make signoff` fails while any of its checks misses, including a miss that
`signoff/pending` lists. The flow runs at eight threads (`HOC_THREADS` in `flow/flow.mk`), and its
results repeat exactly at that count.

`build/` is the only folder that the flow writes, and every result in it is rebuilt from committed
files. A stage reruns when the content of its inputs changes.
