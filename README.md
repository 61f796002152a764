# Jialing-HOC

Jialing-HOC is the HDR graphics overlay composer of a 4K set-top SoC's display path, built as one flat
ASAP7 hard macro, `jialing_hoc`, for 1.125 GHz. Video arrives as 12-bit PQ R'G'B' over AXI4-Stream,
graphics as premultiplied 8-bit sRGB RGBA in 128-bit bursts from the fetch engine, and the block blends
the two in 20-bit linear light and re-encodes the result to PQ for the display encoder, one pixel per
cycle with a fixed latency of 13 cycles. Control is AHB-Lite on a 400 MHz fabric clock. The outline is an
L around the encoder's hard macro, with four line buffer SRAMs and one statistics SRAM.

![Routed block (run P9)](doc/images/jialing_hoc_routed.png)

The routed block of run P9: line buffer SRAMs in the southwest corner, the statistics SRAM upright at
the north edge, the encoder's notch at the northeast, and the curve file's read buses crossing the
hub south of the notch. The placed trial of run P3 is in `doc/images/jialing_hoc_placed.png`.

## Status

The figures below come from run P9, the first full pass with its ECO stage: the RTL of commit
`53f84c6`, the flow of commit `d817997` and the sign-off configuration of `99d2b2c`, built with
`make gds` and judged by `signoff run signoff/jialing_hoc.toml`. The design is **not signed off**: the
run's verdict is SIGNOFF OPEN (27 checks pass, `rtl` is open), and each miss stands in
`signoff/pending` with its figure. Bench, coverage and mutation figures are that run's too.

The RTL has changed once since: commit `c42888a` declares the blend's carry-save registers as packed
arrays, which the `rtl` check called for (run P10). That RTL has been synthesized and checked, not
laid out; the next full pass lays it out.

| Target | Required | Measured (run P9 unless named) | Source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 889 ps, slack >= 0 | +7.2 ps at SS (func); +200 ps at FF | sign-off `slack` |
| hold at SS, TT and FF, both modes | slack >= 0 | +8.7 ps SS, +5.6 ps TT, +1.3 ps FF, in func and shift | sign-off `slack` |
| fabric clock and scan shift | 2.5 ns and 10 ns, slack >= 0 | met; shift setup +5.14 ns at SS | sign-off `slack` |
| throughput | >= 1,000 pixels per kcycle | 1,000 | bench `workload` |
| latency, input to output | <= 16 cycles | 13 | bench `workload` |
| cells | about 48,000 (estimate) | 75,523 at synthesis, 85,779 placed with trees, scan and repair | sign-off `size`, `placement` |
| SLVT share | <= 35% | 20.9% of 85,779 cells | `make layout-check` |
| starting utilization | 53% over the L | 52.8% at the floorplan, 59.4% routed | `make check-floorplan`, `make layout-check` |
| curve file (register file) | report area and read slack | 1,930.6 um2, +70.7 ps placed | run P2 |
| bench | every run passes | 12 of 12 on RTL; 24 of 24 gate-level on both netlists | sign-off `bench`, `gatesim` |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | 97.2% lines, 97.3% branches, one exclusion with its reason | sign-off `coverage` |
| static IR drop | <= 3% per rail | 1.3% (9.1 mV) on each rail, fed at the M9 pins, 3 mW per SRAM | sign-off `ir` |
| signal layers | M1 to M7, M8 and M9 for supplies | no signal wire above M7 | sign-off `routing` |
| DRC, LVS | clean | 0 router markers; the kit's deck finds no marker outside the rules that stock blocks break (40,510 such markers); LVS traces every pin | sign-off `routing`, `drc`, `lvs` |
| antennas | clean | not applicable: the kit has no antenna rules | sign-off `antenna` |
| clock trees | skew <= 10% of the period, insertion <= 500 ps at SS | core_clk skew 104.4 ps SS, 93.3 ps TT, 88.4 ps FF (**missed** at SS and TT); insertion 496.6 ps at SS; fabric_clk skew 4.0 ps | `make layout-check` |
| clock-pin slew of registers | <= 60 ps at TT | 52.7 ps | sign-off `clocks` |
| scan | eight chains, no chain across domains | 8 chains, 10,840 stages, shift passes on the final layout | `make scan-sim-final` |
| control outputs after reset | never unknown | 6 of 6 known from the third edge after reset | `make xcheck` |
| power | report | 66.0 mW on the workload at 889 ps (clock 13.0 mW, leakage 0.95 mW, SRAMs 30.8 mW as stated) | sign-off `power` |

The cell count is 57% above the plan's estimate of 48,000 at synthesis, with the sizing parameter
`CURVE_ENTRIES` at 40, the smallest count that holds the three standard curves (32 cannot, see the
block plan). The synthesis at 48 entries gave 79,575 cells, and the RTL of `c42888a` gives 75,601 (run P10). The larger units are the
BT.709-to-BT.2020 matrix (14,815 cells, nine 20 x 14 products), the curve file (13,512) and the
graphics gain and blend (about 5,500 each). The layout adds about 9,000 hold buffers, nearly one for
each link of the scan chains at the fast corner. The design is neither padded nor cut to meet the
estimate.

The block is one flat level, so flat timing across a hierarchy does not apply to it, and sign-off's
`levels` check reads not applicable.

**RTL freeze.** The RTL is frozen as it stands in commit `c42888a`, after the one change that the
first full pass called for; the block plan says so under *RTL freeze*. From now on an RTL change needs
a reason from a report, a review finding or a failing test, named in its commit message.

Open items:

- `rtl` (sign-off): in the layout of run P9, 43 registers of the blend's first component have next
  states that differ from the RTL. Synthesis had named the blend's unpacked register arrays as one
  flattened vector (`carry_q[0][0..83]`; the flop called `carry_q[0][10]` took `save_carry[67]`), so
  the check paired different bits. With the arrays packed (commit `c42888a`) every register pairs, and
  the check's register item passes on the synthesized and floorplanned netlist (run P10). The row stays
  in `signoff/pending` until that RTL is laid out and signed off.
- Clock skew (`make layout-check`): the core tree spreads 104.4 ps at SS and 93.3 ps at TT, over the
  plan's 10% of the period. The curve file's shadow gates drive nets of about 120 um, with up to 269 ps
  of slew at the tree's buffers, which the clock tree stage does not split; the register clock pins
  stay within 56 ps.
- Setup and hold are met with little to spare (+7.2 ps and +1.3 ps), so any change to the layout needs the
  ECO stage again.
- `make signoff` ran in 20.5 minutes on this session's build folder, with every stage to the GDS kept
  from run P9: sign-off OPEN (28 checks pass, `rtl` open), `SCAN PASS`, `XCHECK PASS`, and the
  layout check failing on the skew above, so the target fails. A run from a clean checkout (about two
  and a half hours) has not been made.
- The SRAMs have typical views only, so paths through them, their power and the IR drop are
  estimates, as sign-off notes.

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
| `make global-route` | scan chains, clock trees and global routing with repair after placement |
| `make gds` | detailed routing, the ECO stage on extracted parasitics, fill, the final database, DEF and netlist under `build/final`, and the GDS |
| `make final-image` | the picture of the routed block |
| `make scan-sim-final` | the shift simulation through every chain of the final layout |
| `make xcheck` | the four-state reset check of the control outputs (Icarus, on the synthesized netlist) |
| `make layout-check` | utilization over the L, the Vt mix, and the clock trees' skew, insertion delay and slews at SS, TT and FF on extracted parasitics |
| `make signoff` | everything to the GDS, then the whole `signoff run` and the three checks above; fails if any fails |

`make ci` passed in 25 minutes on a clean clone of commit `786d03d`, run as `.ci/run` with an empty
environment and `HOME`. Synthesis takes about 5 minutes and global placement about 16.
`make signoff` fails while any of its checks misses, including a miss that `signoff/pending` lists.

`build/` is the only folder that the flow writes, and every result in it is rebuilt from committed
files. A stage reruns when the content of its inputs changes.
