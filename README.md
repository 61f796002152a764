# Jialing-HOC

Jialing-HOC is the HDR graphics overlay composer of a 4K set-top SoC's display path, built as one flat
ASAP7 hard macro, `jialing_hoc`, for 1.125 GHz. Video arrives as 12-bit PQ R'G'B' over AXI4-Stream,
graphics as premultiplied 8-bit sRGB RGBA in 128-bit bursts from the fetch engine, and the block blends
the two in 20-bit linear light and re-encodes the result to PQ for the display encoder, one pixel per
cycle with a fixed latency of 13 cycles. Control is AHB-Lite on a 400 MHz fabric clock. The outline is an
L around the encoder's hard macro, with four line buffer SRAMs and one statistics SRAM.

![Routed block (run P16)](doc/images/jialing_hoc_routed.png)

The routed block of run P16, whose layout run P18 repeated byte for byte: line buffer SRAMs in the southwest corner, the
statistics SRAM upright at the north edge, the encoder's notch at the northeast, and the curve file's
read buses crossing the hub south of the notch. The placed trial of run P3 is in
`doc/images/jialing_hoc_placed.png`.

## Status: release 1.0.1

This is **release 1.0.1** of the block, and it is **signed off**, with nothing open. The figures below
come from run P18: a clean clone of commit `876466b` with an empty `build/`, on which `make signoff`
built the frozen RTL (`c42888a`) to the GDS and the hand-off views at eight threads in 1 h 57.7 min,
ran `signoff run signoff/jialing_hoc.toml` (17.4 min) and then the project's checks (17.6 min):
2 h 32.7 min in all. The run was stopped once by mistake during detailed routing and started again
in the same clone, which kept the finished stages, and the clone was brought to `1b28c31` (a change
of the SDC view stage only) before its views were written; `runs/p18_release_1_0_1.rst` has the
details. Sign-off's verdict was **SIGNOFF PASS**: 30 checks passed,
the `record` check against `runs/signoff.csv` among them, and `frozen`, `antenna`, `levels` and
`faults` were not applicable; `signoff/pending` is empty. The project's checks passed on the same
layout: `SCAN PASS`, `XCHECK PASS`, `check_layout: PASS`, `check_liberty_views: PASS`,
`CHECK_VIEWS_TOP: PASS`, `CHECK_VIEWS_SDC: PASS`, the curve file report and the exception report.
Then `signoff run signoff/jialing_hoc.toml --release` on P18's build, with the checkout at
`1b28c31`, gave **SIGNOFF PASS** (30 checks passed, 16.4 min), and again at `6365ce9`, the README and
run records of this release, on the same build (SIGNOFF PASS, 30 checks passed). The layout is the
one of release 1.0 (run P16): every stage database through the threshold-voltage ECO, and the final
DEF and netlist, are the same files byte for byte.

### Changes since release 1.0

- **Hand-off SDCs that stand alone.** The SDC views were copies of `constraints/` and sourced
  sign-off's helper for the port budgets, which a top-level timer does not have. `make views` now
  writes each mode's SDC from the final layout with the timer's `write_sdc` after the constraints are
  read: clocks, uncertainty, derates, case analysis, drive and load, port delays as numbers against a
  fixed register clock pin within 0.1 ps of the mean arrival at SS, TT and FF, and every exception with
  its reason. The stage fails on anything it loses. `make views-top-check` times the block's netlist
  view with each SDC view in a session that cannot source anything, and gets the slacks of
  `constraints/` within 0.1 ps on register paths and 2 ps on ports. It fails on the SDC views of 1.0.
- **Early clock-to-output views.** `write_timing_model` writes the latest clock-to-output delay only,
  which a top would also read for hold. Each corner now has an early Liberty view beside the late
  one, written by the project's own script from the late view and the block's earliest paths.
  `make liberty-check` holds it to the block within 2 ps or 1%, and it fails when the late view
  stands in for the early one (by 4.3 to 274 ps). The integration notes say which view serves setup
  and which hold.
- **Exceptions' reach.** `make exception-reach` counts the endpoints under each exception. In `shift`,
  the crossing bounds were given between the clocks, and the scan enable was given against both
  trees, so the bounds also covered 12,064 scan-enable pins. The bounds now end on the registers their
  reason names (44 and 34), and the scan enable is given against the core domain's reference only.
  Endpoints under an exception fell from 24,450 to 322 in sign-off's count. The reset bounds reach one
  synchronizer stage each. The block plan gives the count for every exception.
- **Flow cleanups.** The clock-net test of a cell and the two-corner SPEF read are single procedures
  in `common.tcl`, and the ECO stage's own swap of enable-path cells is gone, since the
  threshold-voltage stage after it settles those paths. The layout did not change.

| Target | Required | Measured (run P18) | Source |
|---|---|---|---|
| core clock, setup with 5% OCV | 889 ps, slack >= 0 | +15.5 ps at SS, +128.1 ps at TT, +174.0 ps at FF (func) | sign-off `slack` |
| hold at SS, TT and FF, both modes | slack >= 0 | +23.4 ps SS, +13.2 ps TT, +5.1 ps FF, in func and shift | sign-off `slack` |
| fabric clock and scan shift | 2.5 ns and 10 ns, slack >= 0 | met; shift setup +5.08 ns at SS | sign-off `slack` |
| throughput | >= 1,000 pixels per kcycle | 1000 | bench `workload` |
| latency, input to output | <= 16 cycles | 13 | bench `workload` |
| cells | about 48,000 (estimate) | 75,596 at synthesis, 76,535 placed with trees, scan and repair | sign-off `size`, `placement` |
| outline | die at most 39,240 um2 | 234.36 x 167.4 um, 39,232 um2 | sign-off `goals` |
| SLVT share | <= 35% | 24.2% of 76,535 cells | `make layout-check` |
| starting utilization | 53% over the L | 52.8% at the floorplan, 56.6% routed | floorplan stage, `make layout-check` |
| curve file (register file) | report area and read slack | 2075.4 um2 in 12,939 cells (2136 registers, 470 clock gates, 397 of them copies), 12.5% of the area SLVT; worst read path +15.8 ps at SS | `make curve-file-report` |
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
| hand-off views | committed views equal the rebuilt ones; they agree with the block and stand alone | 10 of 10 views equal (sign-off `rebuilt`); late and early Liberty views within 0.3 ps of the block at SS, TT and FF; the SDC views, read with nothing sourced, give the block's slacks within 0.89 ps | sign-off `rebuilt`, `make liberty-check`, `make views-top-check` |
| exceptions | each with its reason, no wider than it | 17 in both modes; 81 of 23,604 endpoints under one in func, 80 of 35,667 in shift | sign-off `exceptions`, `make exception-reach` |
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

**Last setup misses.** The clock gates' enable paths are the block's tightest, since each copied gate
shares its enable with the other copies of its gate. Run P12 missed setup at four enables (by up to
10.4 ps), run P13 the slew limit at four, and run P14 setup at one (by 6.8 ps): repair_timing leaves
the enables' checks out, and the ECO stage timed the nets that it had just buffered without their new
wires. A threshold-voltage ECO stage now follows the ECO: it reads parasitics extracted from
the ECO's own routes and gives the logic cells of every path within 10 ps at SS their SLVT flavour,
which has the same footprint and pins, so no wire changes. In run P15 it swapped 22 cells and took
setup at SS from -6.8 to +15.5 ps, with hold unchanged (`runs/p15_eco_vt.rst`).

| Figure | Run P9 (RTL of `53f84c6`) | Runs P16 and P18 |
|---|---|---|
| hold buffers at the tree stage, global route, ECO | 9,150, 250, 394 | 1,208, 17, 88 |
| tree cells added at the tree stage | 2,594 | 1,422 |
| placed cells, cell area | 85,779, 12,262 um2 | 76,535, 11,415 um2 |
| core_clk skew at SS, TT, FF | 104.4, 93.3, 88.4 ps | 64.5, 46.7, 38.9 ps |
| core_clk insertion at SS (latest register) | 496.6 ps | 376.8 ps |
| power on the workload | 66.0 mW | 60.2 mW |

Open items and what was not checked (nothing is open in `signoff/pending`):

- Hold is met with little to spare: +5.1 ps at FF, on a register-to-register path of the bypass delay
  line. Timing the block flat inside a top level may read it smaller; that was not done here, and the
  integration notes ask the top to check it.
- The SRAMs have typical views only, so paths through them, their power and the IR drop are
  estimates, as sign-off notes.
- The early Liberty views come from the project's own script, not from the timer's model writer. Their
  clock-to-output tables are the late view's moved by the block's early-late difference at the pin's
  own load, so their slope over load and their output transitions are the latest path's. They were
  compared with the block at 5 fF only. The Liberty views cover the `func` mode only.
- The SDC views name a register clock pin inside the block as the reference of every port delay, so
  only a timer with the block's netlist can read them. A top that uses the Liberty views takes the
  port budgets from the integration notes. Exception reasons that point back to an earlier comment
  ("as above") carry that comment with them, since `write_sdc` orders the commands its own way.
- The views were read into a top level of one instance only (`make views-abstract-check`, in CI):
  pins, link, notch, edges and top-level timing agree. Three input bits reach no timing check in the
  functional views (`ahb_htrans[0]`, unread; `scan_en` and `scan_mode`, held at 0). The SDC views
  were timed on the block's own netlist and SPEF (`make views-top-check`, in `make signoff`). The block
  has not been placed or timed in the SoC's own top level. The LEF abstract's `SIZE` is the bounding
  rectangle of the L, since the kit has no overlap layer; the notch is left free of obstructions.
- In `shift`, the fabric domain's 93 flops take the scan enable against the core domain's reference,
  across the two clock trees. That assumes the tester drives both clock ports from one edge, as the
  block plan says for this mode.
- Sign-off's DRC deck runs on a sample of 82 of the die's 408 windows. Other draws (`--seed` 2 to 5)
  were run on P15's layout, and each found no judged marker; the draws may overlap, and how many
  windows they covered together was not counted.
- Sign-off's `rtl` check is not a full proof: 6 of 33,264 compare points (sums of the matrix's second
  adder tree) rest on 20,000 random cycles.
- The cell count is 57% above the estimate (see above).

## Hand-off views

`make views` writes the views that chip integration receives from the final database, and
`doc/integration.rst` says how to place and connect the block with them.

| View | File | Committed in `views/` |
|---|---|---|
| LEF abstract: pins on their layers, M1 to M7 obstructed over the L only, the encoder's notch free, supply pins on M9 | `jialing_hoc.lef` | yes |
| Liberty at SS, TT and FF for setup, each written in its own session with one corner loaded, with the trees built, from the functional SDC without `set_driving_cell` | `jialing_hoc_SS.lib`, `jialing_hoc_TT.lib`, `jialing_hoc_FF.lib` | yes |
| early Liberty at SS, TT and FF for hold: the same model with the earliest clock-to-output delays | `jialing_hoc_SS_early.lib`, `jialing_hoc_TT_early.lib`, `jialing_hoc_FF_early.lib` | yes |
| SDC of each mode, written with `write_sdc` after reading `constraints/` on the final layout: port delays as numbers against fixed reference pins, each exception with its reason, nothing sourced | `jialing_hoc_func.sdc`, `jialing_hoc_shift.sdc` | yes |
| output pin order for the encoder | `jialing_hoc.m_video_order.csv` | yes |
| spare map: every spare cell with its master, class, island, centre and clock net, for metal-only fixes | `jialing_hoc.spares.csv` | yes |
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
| `tests/cases/` | bench scenarios and the vectors that `model/gen_cases.py` generates from them, and the bad inputs of the project's own checks or the scripts that make them (among them the SDC views of release 1.0) |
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
| `make ci` | the test command: vectors against the model, model self-test, the committed views read into a top level (`views-abstract-check`, and a broken copy, which must fail), `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates the bench vectors from `tests/cases/*.json` |
| `make bench` | `signoff run signoff/jialing_hoc.toml --only lock,design,bench` |
| `make place-report` | synthesis, floorplan, the spare islands after global placement, placement and the placed reports under `build/place/reports` |
| `make scan-sim` | stitches the eight scan chains on the placed database and simulates shift through every chain |
| `make cts` | clock trees, the chains reordered along them, and timing repair |
| `make global-route` | global routing with repair on its parasitics |
| `make gds` | detailed routing, the ECO stage on extracted parasitics, the threshold-voltage ECO on parasitics extracted after it, fill, the final database, DEF and netlist under `build/final`, and the GDS |
| `make final-image` | the picture of the routed block |
| `make curve-file-report` | cells, area, SLVT share and worst read-path slack of the curve file on the final layout with extracted parasitics |
| `make views` | the hand-off views under `build/views` (see below) |
| `make views-update` | copies the text views into `views/`, where sign-off compares them with the rebuilt ones |
| `make views-abstract-check` | reads the committed views into a top level of one instance: LEF pins against each Liberty view, the link, the notch, the pins' edges, top-level timing; `make views-abstract-check-broken` shows it failing on a broken copy |
| `make views-top-check` | `views-abstract-check`, then each committed SDC view timed on the built netlist and SPEF at SS, TT and FF in sessions that cannot source anything, against the same timing from `constraints/`; `make views-top-check-old-sdc` shows it failing on the SDC views of release 1.0, and `make views-sdc-lost` the SDC stage failing on a derate that `write_sdc` drops and an exception without a reason |
| `make liberty-check` | times every port group from each corner's late and early Liberty views and from the block, and fails on a difference over 2 ps or 1%; `make liberty-check-late-as-early` shows it failing when the late views stand in for the early ones |
| `make exception-reach` | the endpoints under each timing exception of both modes on the final layout, by cell pin and startpoint; fails on an exception that reaches nothing, as `make exception-reach-unreached` shows |
| `make scan-sim-final` | the shift simulation through every chain of the final layout, with the spare flops counted apart; `make scan-sim-spare-on-chain` shows it failing on a chain list that holds a spare flop |
| `make spare-check` | the spare islands of the final layout against the spare stage's plan: every spare present at its size, inputs tied to the island's own tie cell, outputs open, flops clocked from their domain's tree and on no chain, every class in every island, and each class's largest distance from any cell (at most 30 um outside the SRAM channels); `make spare-check-broken` shows it failing on six faults |
| `make xcheck` | the four-state reset check of the control outputs (Icarus, on the synthesized netlist) |
| `make layout-check` | utilization over the L, the Vt mix, and the clock trees' skew, insertion delay and slews at SS, TT and FF on extracted parasitics |
| `make signoff` | everything to the GDS and the views, then the whole `signoff run`, then `scan-sim-final`, `xcheck`, `layout-check`, `spare-check`, `liberty-check`, `views-top-check`, `curve-file-report` and `exception-reach`; fails if any fails |

`make ci` passed in 28.4 minutes on a clean clone of commit `6365ce9`, run as `.ci/run` with an empty
environment and `HOME`, beside a sign-off run (26 minutes alone at `37ecba3`). `make signoff` fails while any of its checks misses, including a miss that
`signoff/pending` lists. The flow runs at eight threads (`HOC_THREADS` in `flow/flow.mk`), and its
results repeat exactly at that count.

`build/` is the only folder that the flow writes, and every result in it is rebuilt from committed
files. A stage reruns when the content of its inputs changes.
