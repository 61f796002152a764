# Jialing-HOC

Jialing-HOC is the HDR graphics overlay composer of a 4K set-top SoC's display path, built as one flat
ASAP7 hard macro, `jialing_hoc`, for 1.125 GHz. Video arrives as 12-bit PQ R'G'B' over AXI4-Stream,
graphics as premultiplied 8-bit sRGB RGBA in 128-bit bursts from the fetch engine, and the block blends
the two in 20-bit linear light and re-encodes the result to PQ for the display encoder, one pixel per
cycle with a fixed latency of 13 cycles. Control is AHB-Lite on a 400 MHz fabric clock. The outline is an
L around the encoder's hard macro, with four line buffer SRAMs and one statistics SRAM.

![Placed trial (run P3)](doc/images/jialing_hoc_placed.png)

The placed trial of run P3: line buffer SRAMs in the southwest corner, the statistics SRAM at the north
edge, the encoder's notch at the northeast.

## Status

Placement figures come from run P3 (the RTL of commit `53f84c6` with the flow of commit `9bb0f45`),
reproduced by `make ci` on a clean clone of commit `d9eb690`, which also gave the bench, coverage and
mutation figures. The design is **not signed off**: it has been placed and globally routed with clock
trees, not detail routed, and no whole `signoff run` has been made.

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack >= 0 | +10.0 ps placed, ideal clocks | run P3 |
| fabric clock, setup at SS | 2.5 ns, slack >= 0 | +827 ps placed, ideal clocks | run P3 |
| throughput | >= 1,000 pixels per kcycle | 1,000 | bench `workload` |
| latency, input to output | <= 16 cycles | 13 | bench `workload` |
| cells | about 48,000 (estimate) | 75,523 at synthesis, 77,152 placed | run P3 |
| SLVT share | <= 35% | 23.2% placed | run P3 |
| starting utilization | 53% | 52.8% at the floorplan, 55.3% placed | run P3 |
| curve file (register file) | report area and read slack | 1,930.6 um2, +70.7 ps placed | run P2 |
| bench | every run passes | 12 of 12 | `signoff run --only lock,design,bench` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run --only mutants` |
| hold at SS and FF | slack >= 0 | +24.9 ps SS, +4.4 ps FF after global route, without scan chains | run P5 |
| static IR drop | <= 3% per rail | not measured | |
| signal layers | M1 to M7 | global route on M2 to M7, no guide above M7 | run P5 |
| DRC, LVS, antennas | clean | not run (not routed) | |
| coverage | 90% lines and branches | 97.2% lines, 97.3% branches, one exclusion with its reason | `signoff run --only coverage` |

The cell count is 57% above the plan's estimate of 48,000 with the sizing parameter `CURVE_ENTRIES` at
40, the smallest count that holds the three standard curves (32 cannot, see the block plan). The
synthesis at 48 entries gave 79,575 cells. The larger units are the BT.709-to-BT.2020 matrix (14,815
cells, nine 20 x 14 products), the curve file (13,512) and the graphics gain and blend (about 5,500
each). The design is neither padded nor cut to meet the estimate.

Open items: detailed routing, GDS and the whole sign-off run; the setup misses after global routing
(-32 ps at SS on 38 endpoints in run P5, where the clock trees are built and global routing has no
overflow); the clock trees built again on the stitched database; hold in `shift` after the clock
tree; the four-state simulation of control outputs after reset. The eight scan chains are stitched on
the placed database and pass the project's shift simulation (`make scan-sim`, run P4), but that stage
is not part of `make ci` yet. Coverage passes its bars. The places that no run reaches are listed in `coverage/uncovered.txt` of the coverage run's folder: `default` arms of
state machines, branches of the register bridge and the register bus, the statistics writer's second
queue entry, and a few arms of the graphics reader and queue. Pending rows stand in
`signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | block plan (the specification), interface specification, floorplan and clocking, design review, curve error table |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | bit-exact reference model, standard curve tables, vector generator |
| `tb/` | self-checking top-level testbench and the project's models of the SRAM and clock gate cells |
| `tests/cases/` | bench scenarios and the vectors that `model/gen_cases.py` generates from them |
| `tests/unit/` | unit checks of the division by 255 |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/` | ORFS synthesis settings, the project's floorplan and placement stages, checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |

## Tools

The flow uses the machine's OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, KLayout and Python 3. Sign-off is the installed `signoff` command, and only its
`SIGNOFF PASS` counts as signed off. `.ci/run` installs the Debian packages that the scripts use and
checks that the tools are present.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: vectors against the model, model self-test, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | regenerates the bench vectors from `tests/cases/*.json` |
| `make bench` | `signoff run signoff/jialing_hoc.toml --only lock,design,bench` |
| `make place-report` | synthesis, floorplan, placement and the placed reports under `build/place/reports` |
| `make curve-file-report` | area and worst read-path slack of the curve file on the placed database |
| `make scan-sim` | stitches the eight scan chains on the placed database and simulates shift through every chain |
| `make global-route` | clock trees and global routing after placement (run P5) |

`make ci` took 30 minutes on a clean clone with an empty `HOME` (commit `d9eb690`), most of it in
synthesis (5 minutes) and global placement (16.5 minutes), and reproduced run P3's placed slack.

`build/` is the only folder that the flow writes, and every result in it is rebuilt from committed
files. A stage reruns when the content of its inputs changes.
