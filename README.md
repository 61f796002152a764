# Jialing-HOC

Jialing-HOC is the HDR graphics overlay composer of a 4K set-top SoC's display path, built as one flat
ASAP7 hard macro, `jialing_hoc`, for 1.125 GHz. Video arrives as 12-bit PQ R'G'B' over AXI4-Stream,
graphics as premultiplied 8-bit sRGB RGBA in 128-bit bursts from the fetch engine, and the block blends
the two in 20-bit linear light and re-encodes the result to PQ for the display encoder, one pixel per
cycle with a fixed latency of 13 cycles. Control is AHB-Lite on a 400 MHz fabric clock. The outline is an
L around the encoder's hard macro, with four line buffer SRAMs and one statistics SRAM.

![Routed block (run P28, rebuilt by run P29)](doc/images/jialing_hoc_routed.png)

The routed block of run P28, which run P29 built again (`make final-image`): line buffer SRAMs in the
southwest corner, the statistics SRAM upright at the north edge, the encoder's notch at the northeast,
and the curve file's read buses crossing the hub south of the notch. The spare islands are drawn
green, and show best in `doc/images/jialing_hoc_spares.png`, the same layout without its wires. The
placed trial of run P3 is in `doc/images/jialing_hoc_placed.png`.

## Status

**SIGNOFF PASS.** Run P29, `make signoff` in one invocation on a clean clone of `da7293f` with an
empty `build/`, laid the block out, wrote its views and gave SIGNOFF PASS (30 checks passed, `rebuilt`
among them: the committed views equal the rebuilt ones; `lock`, `frozen`, `antenna` and `levels` not
applicable), and every project check passed, three items of them open as `signoff/pending` lists
(below). Run P30, `make signoff` in one invocation on a clean clone of `27da450` (which adds the
random start check and its planted fault, below) with an empty `build/`, gave SIGNOFF PASS again (30
checks passed, `faults` 5 of 5 and `rebuilt` 11 of 11 among them) and "signoff: sign-off and the
project's checks passed" in 3 h 33 min at eight threads, `RANDOM-START PASS` (204 of 204) among its
checks; power 43.297 mW, cell area 11,576 um2, setup +7.7 ps at SS and hold +11.6 ps at FF, as in run
P29. Its layout was not compared byte for byte with P29's, whose build is gone; its views equal the
committed ones. Run P29's layout is byte for byte that of run P28 (final database and DEF equal), whose views
`views/` holds. `runs/p28_reader_mend.rst` has both runs. This is not a release: the release 1.3
targets listed below are not met. `views_1_2/` holds the views of release 1.2, which the SoC's top
level was built on.

The graphics reader counts the graphics starts of frame that have arrived and not yet been taken or
passed, and keeps how many of them had arrived by the video frame's last beat. Once that beat is
taken it takes or passes only those, so a start that arrived by the last beat serves the frame that
ended, or the next start that the frame's early end calls for, and a start that arrives after it
waits for the next release. A frame started early that ends a few beats later thus takes its own
waiting graphics frame (block plan, Early start of frame; Graphics queue and alignment). The locked
bench has twelve runs; its `linebuf` run ends with that input, and failed at output beat 19,441
(frame C's first pixel, composed with the graphics of the frame before) on the RTL before the mend
(`80ecc31`). `tb/README.rst` describes the bench, its reset edges and each run's length.

The random start check (`make random-start-check`, in `make ci` and `make signoff`) builds the bench
from the RTL with Verilator so that every register and memory word without an initial value starts
from a random value, and runs each of the bench's twelve runs from the starts of Verilator's seeds 1
to 16 and from all ones (204 runs). The bench's runs under sign-off start from zeros, in which a
register that a reset leaves alone already holds 0, and the gain unit's state machine already holds
`IDLE`. Sign-off's `faults` check plants a lost reset of that state machine
(`tests/cases/fault_gain_state_reset.patch`): the twelve runs from zeros pass with it, while the
random start check fails in 56 of its 204 runs, at output beat 0 or 1 of the eight runs that compose
graphics, from seven of the seventeen starts. There the machine held a state of the gain update's
multiplies through the reset and finished that update after it, and the first composed frame took
the wrong pending gain. On `27da450` the check passed 204 of 204 runs, and `signoff run --only
faults` passed 5 of 5. The starts are a sample, not a proof: a reset lost elsewhere may show from
none of them, and the two `core_reset` runs, `reset_sweep` and `ahb` showed this one from no start.

The clock slew stage holds core_clk's mean insertion at TT to release 1.2's by the flavour of the
buffers that every register shares: the trunk buffers one at a time, then the two buffers on the
hub net together. The incremental global route takes up the wires of the swapped cells' nets, and
the stage routes every net left without wires again.

Figures of run P29 (`make signoff` in one invocation on a clean clone of `da7293f`, eight threads;
the commits after it change documents, pictures and the text of the pending list's rows only):

| Target | Required | Run P29 | Judged by |
|---|---|---|---|
| the graphics fault above | the run fails before the mend and passes after it | `linebuf` fails on `80ecc31` at output beat 19,441 and passes here, on RTL and on both netlists | sign-off `bench`, `gatesim` |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30, 70% of 20 | 12 of 12 runs on RTL, 24 of 24 gate-level; 97.2% lines, 97.2% branches; 30 of 30, 20 of 20; planted faults 4 of 4 | sign-off `bench`, `gatesim`, `coverage`, `mutants`, `faults` |
| setup at SS | met | +7.7 ps (+140.7 ps at TT, +179.1 ps at FF) | sign-off `slack` |
| hold at SS, TT and FF, both modes | 10 ps | +17.1, +19.3, +11.6 ps (`make hold-check`: +17.07, +19.29, +11.55) | `make hold-check`, sign-off `slack` |
| `power_mw` on the workload | at most 58.0 mW | 43.30 mW | sign-off `goals` |
| `power_mw - macro_power_mw` | at most 27.2 mW | 26.23 mW | sign-off `goals` |
| `clock_power_mw` | at most 6.4 mW | 5.63 mW | sign-off `goals` |
| `leakage_power_mw` | at most 0.80 mW | 0.688 mW | sign-off `goals` |
| cell area | at most 11,683 um2 | 11,576.3 um2 (79,567 cells) | sign-off `goals` |
| clock-pin slew of registers | at most 60 ps at TT | 55.9 ps | sign-off `clocks` |
| core_clk skew | at most 10% of the period (88.9 ps) | 61.0 ps SS, 49.1 ps TT, 45.4 ps FF | `make layout-check` |
| core_clk skew at SS (release 1.3) | at most 64.5 ps | 61.0 ps | `make layout-check` |
| mean arrival against release 1.2 | within 5 ps at SS, TT, FF | core_clk +0.5, +3.3, +6.0 ps (FF missed, listed); fabric_clk -1.6, -0.5, +0.4 ps | `make layout-check` |
| hold buffers (release 1.3) | at most 1,000 | 3,332 (missed; 2,591 in release 1.2) | `make layout-check` |
| views against release 1.2 | LEF and pin order equal, SDC commands kept, Liberty within 2 ps | LEF, pin order and SDC views equal; every Liberty view misses (input setup up to +91.2 ps at SS on `s_gfx_tuser`) | `make views-release-check` |
| hand-off SDC views | the block's slacks within 2 ps of those from `constraints/` | `CHECK_VIEWS_SDC` passes: largest difference 1.46 ps at SS, 0.14 ps at TT, 0.21 ps at FF, both modes | `make views-top-check` |
| spare islands | every class within 30 um of every cell outside the SRAM channels | `SPARES PASS`: 32 islands, 1,404 cells, 169.8 um2 | `make spare-check` |
| DRC, LVS, IR drop | clean; at most 3% | 0 router markers and the deck clean outside the stock rules; LVS traces every pin; IR 0.78% (5.4 mV) | sign-off `drc`, `lvs`, `ir` |
| CI | aim of 20 minutes | 39 minutes on a clean clone of `9ee1a0e` alone, 36 on one of `da7293f` beside run P29; 31 on one of `231ec64`, with the random start check, beside a `make signoff` run (missed) | `.ci/run` on a clean clone |

Open, with its figure in `signoff/pending` (each a project check's item; sign-off's own checks have
nothing open):

- core_clk's mean arrival at FF, 217.2 ps against release 1.2's 211.1 ps (+6.0 ps, limit 5): the
  clock slew stage judges its trim at TT alone, which it brings to +3.3 ps (+0.5 ps at SS);
- the release 1.3 targets that the tree work has not met: at most 1,000 hold buffers (3,332 here),
  and Liberty views within 2 ps of release 1.2's (every view misses, by up to 91.2 ps on input setup
  at SS on `s_gfx_tuser`, where the hold buffers sit); the skew target at SS (64.5 ps) is met;
- CI in 31 minutes on a clean clone of `231ec64` beside a `make signoff` run (39 on one of `9ee1a0e`
  alone, before the random start check) against the aim of 20 minutes, with the flow through
  placement.

Run P29's `make signoff` took 4 h 16 min at eight threads on a clean clone of `da7293f` with an
empty `build/` (beside a CI run for its first 36 minutes), from synthesis through the GDS, the views,
sign-off and every project check, and ended with "signoff: sign-off and the project's checks
passed". Sign-off: `bench` 16 of 16, `gatesim` 24 of 24, `coverage`, `mutants`, `faults` 4 of 4,
`slack` 36 of 36, `clocks` 16 of 16 (core_clk port skew at SS 24.6 ps in `func`, limit 44.5),
`goals` 8 of 8, `record` 19 of 19, `drc`, `lvs`, `ir` and `rebuilt` 11 of 11 among its 30 passed
checks. Project checks: `check_floorplan: PASS`, `SCAN PASS` (8 chains, 10,864 stages, 1,795 shift
cycles), `XCHECK PASS`, `check_layout: PASS` (the FF mean arrival and the hold buffers open as
listed), `check_hold: PASS` (+17.07, +19.29, +11.55 ps at SS, TT, FF in both modes) and its failure
case, `SPARES PASS`, `check_liberty_views: PASS`, `CHECK_VIEWS_TOP: PASS`, `CHECK_VIEWS_SDC: PASS`,
the curve file report (read path +9.7 ps at SS) and the exception reach (81 of 23,228 endpoints
under an exception in `func`, 80 of 34,889 in `shift`). Every sign-off figure equals run P28's.
`make views-release-check-committed` passes with the Liberty misses open as listed.

Each release is rebuilt by `make signoff` from its own commit with an empty `build/`:

- release 1.1: commit `fcb8c56` (run P21) gives the 1.1 layout, its views and its sign-off;
- release 1.2: commit `fe47aa3` builds the 1.1 layout, then the metal-only change on a copy of its
  final database, and signs off both (run P22, which rebuilt 1.1 byte for byte at eight threads). The
  ECO scripts, patches and sign-off configuration of that change run at that commit; copies of them
  as they were there stand in `eco/release_1_2/`, outside the build and CI.

Run P27, the layout before this one, is in `runs/p27_spares_tree.rst`; the power breakdown of
release 1.2 and the two trials of the power work are in `runs/p23_power_breakdown.rst`,
`runs/p24_power_trial.rst` and `runs/p25_power_trial.rst`. The figures in the sections after this
one are those of releases 1.2 and 1.1.

## Release 1.2

Release 1.2 adds `STATUS.FRAME_START` (bit 5) and its enable, `IRQ_ENABLE` bit 5, as a metal-only
change to the layout of release 1.1, made on the 1.1 spare cells. At its commit, the RTL, model,
testbench, constraints and scripts of 1.1 stayed as they were, so `make` rebuilt release 1.1 and its
views, and the RTL, model and testbench changes of 1.2 were patches in `eco/` that `make eco12-src`
applied to a copy. The `eco12-*` targets named in this section are those of that commit. The figures below come from run P22: a
clean clone of commit `5a2f1ed` with an empty `build/`, on which `make gds` and `make views` rebuilt
release 1.1 (1 h 35.4 min and 16.9 min at eight threads; final database and DEF byte-identical to
run P21's). `make signoff` then ran at `6049a92`: it kept every 1.1 stage, resynthesized the patched RTL, ran the
ECO on a copy of the 1.1 final database and built its views. The clone was brought to `fe47aa3`
(the ECO's frozen layers, the committed 1.2 views and its recorded figures; no stage reads them)
before the ECO's sign-off began. It gave **SIGNOFF PASS** for release 1.1 (30 checks) and
**SIGNOFF PASS** for the ECO (31 checks, `frozen`, `goals` and `record` among them), and every project
check of both passed: for 1.1 `SCAN PASS`, `XCHECK PASS`, `check_layout: PASS`, `SPARES PASS`,
`check_liberty_views: PASS`, `CHECK_VIEWS_TOP: PASS`, `CHECK_VIEWS_SDC: PASS`, the curve file and
exception reports; for the ECO its timing report, `SPARES PASS`, `XCHECK PASS` with `scan_mode` at 0
and at 1, `SCAN PASS`, `check_layout: PASS`, `check_liberty_views: PASS`, `CHECK_VIEWS_TOP: PASS` and
`CHECK_VIEWS_SDC: PASS`. `signoff run --release` on the same build at `fe47aa3` then gave **SIGNOFF PASS** for both, nothing
open: release 1.1 with 30 checks (22.2 min) and the ECO with 31 (29.6 min), side by side. `signoff/pending` is empty. The ECO's DEF is byte-identical
to the one built on run P21's build, where it was developed. `runs/p22_release_1_2.rst` has the
details.

### Releases

For release 1.2, the commits after `fe47aa3` up to `d51fd4e` change documents only.

| Release | Commit | Layout run | What it brought |
|---|---|---|---|
| 1.0 | `53fbb35` | P16, clean clone of `a7bd15c` | the first signed-off layout of the frozen RTL |
| 1.0.1 | `985a2ad` | P18, clean clone of `876466b` (the layout of 1.0, byte for byte) | hand-off SDCs that stand alone, early Liberty views, exceptions that reach no further than their reasons |
| 1.1 | `f58376a` | P21, clean clone of `fcb8c56` | spare-cell islands, 10 ps of hold slack at every corner |
| 1.2 | `fe47aa3` | P22, clean clone of `5a2f1ed` (1.1 rebuilt byte for byte), then the ECO | `STATUS.FRAME_START` and its interrupt enable, metal-only on island 24 |

### Release 1.2: the start-of-frame interrupt

**For software.** `STATUS` bit 5 (`FRAME_START`) is set at every normal boundary, once the frame's
active settings and gain are loaded, in `BYPASS` too and whatever `IRQ_ENABLE` holds. It is not set by
an early start of frame, is cleared by writing 1 (a clear in the cycle of the event leaves it set),
and is cleared with its enable by a core reset. `IRQ_ENABLE` bit 5 enables it onto `irq`. Software
written for 1.1 reads `STATUS` as 0x21 where 1.1 gave 0x01, and a driver that writes all ones to
`IRQ_ENABLE` but clears only bits 4:0 has `irq` held high from the first boundary. `ID` is the same in
both releases: software tells 1.2 from 1.1 by writing `IRQ_ENABLE` bit 5 and reading it back. The
block plan (register map, frame sequence), the interface specification (start of frame, where
requests meet) and the integration notes (software and release 1.2) give it in full.

**In the layout.** 17 gates and 2 flops of island 24 (two units on `core_clk` among the register
logic) carry the change; no cell is added, removed, resized or moved. The ECO stage finds each join
from 1.1 register and port names, and every new term joins where the RTL has it, ahead of the
register's reset gating or with the load enable in it. The 29 nets whose pins change are routed again
with every other net's wiring held, and sign-off's `frozen` check holds every base layer, every cell,
the clock tree, the pins and the outline to the 1.1 final database. The masks that change are **M1 to
M6 and V1 to V5**: the new wires run on M2 to M5 with V1 landings on the cells' M1 pins, and the 1.1
wires of the joined nets that were destroyed reach M5 (`gain_load`) and, at one via, M6 (the write
strobe's net). V6 and above are unchanged. The block has no metal fill, and no filler moved, so
nothing is refilled. The picture shows the rerouted nets in yellow around the island.

![Patched region (run P21's build)](doc/images/jialing_hoc_eco_patch.png)

| Target | Required | Measured (run P22, ECO sign-off) | Source |
|---|---|---|---|
| metal-only change | no cell added, removed, resized or moved; only the patch's nets rerouted | 0 added, 0 removed, 0 resized, 0 moved; 29 nets rerouted, the 29 whose pins the patch changes; base layers, placement, clock tree, ports, pins, pin order and outline equal 1.1's; V6 and above unchanged | sign-off `frozen`, `goals` |
| function | the patched layout equals the patched RTL, and the bench passes on both | equivalence 6 of 6 against the resynthesized patched RTL; bench 16 of 16 on RTL; gate simulation 24 of 24 on both netlists | sign-off `equiv`, `bench`, `gatesim`, `rtl` |
| core clock, setup with 5% OCV | 889 ps, slack >= 0 | +12.7 ps at SS, +141.0 ps at TT, +194.7 ps at FF (func), as in 1.1; the patch's own paths +42.6 ps at SS | sign-off `slack`, `make eco12-report` |
| hold at SS, TT and FF, both modes | slack >= 0, and 10 ps for timing inside the top level | +23.1 ps SS, +18.6 ps TT, +10.8 ps FF, in func and shift, as in 1.1; the patch's own paths +102.9 ps at SS and +45.9 ps at FF | sign-off `slack`, `make eco12-report` |
| `irq` clock-to-output | unchanged | latest 194.8 ps at SS, earliest 88.3 ps at FF, from the fabric domain's register, as in 1.1 (the same report on the 1.1 layout) | `make eco12-report` |
| bench, coverage, mutants of the patched RTL | as 1.1: every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 in twelve runs; 97.2% lines and 97.4% branches; 30 of 30 and 20 of 20 | sign-off `bench`, `coverage`, `mutants` |
| every other limit of 1.1 | as 1.1 | every check of the 1.1 configuration passes in the ECO's: electrical, clocks, SDC, exceptions, crossings, IR drop (1.29%), DRC, LVS, routing | sign-off |
| power | report | 60.7 mW on the workload, as in 1.1 | sign-off `power` |
| spares | used ones as the patch table says, the others as in 1.1 | 19 used on island 24; 1,369 left; each class still within 26.6 to 28.6 um of every cell outside the SRAM channels | `make eco12-spare-check` |
| scan and four-state check | the eight chains unchanged; both new flops and `irq` known with `scan_mode` at 0 and 1 | 8 chains, 10,840 stages; the new flops on no chain and known from cycle 3 (scan_mode 0) and through shift and capture (scan_mode 1) | `make eco12-scan-sim`, `make eco12-xcheck` |
| hand-off views | committed views equal the rebuilt ones | 11 of 11 in `views_1_2/`; Liberty views within 0.63 ps of 1.1's, LEF, SDCs and pin order equal | sign-off `rebuilt`, `make eco12-liberty-check`, `make eco12-views-top-check` |

| Figure | Release 1.1 (run P21) | Release 1.2 (run P22) |
|---|---|---|
| setup at SS, TT, FF | +12.7, +141.0, +194.7 ps | +12.7, +141.0, +194.7 ps |
| hold at SS, TT, FF (both modes) | +23.1, +18.6, +10.8 ps | +23.1, +18.6, +10.8 ps |
| new paths, worst setup and hold | none | +42.6 ps (SS, into `reg_rdata[5]`), +45.9 ps (FF, the bit's own hold loop) |
| `irq` clock-to-output, latest at SS and earliest at FF | 194.8, 88.3 ps | 194.8, 88.3 ps |
| power on the workload | 60.73 mW | 60.73 mW |
| cells placed, timed endpoints | 79,228, 59,271 | 79,228, 59,273 (the two new flops) |
| cells at synthesis of the RTL | 75,596 | 75,826 (the patched RTL, for equivalence only) |
| hold buffers in the final layout | 1,714 | 1,714 (the patch needs none) |
| signal wire | 574,152 um | 574,434 um (+282 um, on M2 to M5) |

### Release 1.1: changes since release 1.0.1

The figures of this section are those of run P21, release 1.1. Setup at FF reads +194.7 ps in the
sign-off reports of this layout in runs P21 and P22; the +205.8 ps that release 1.1 stated is in no
report and is corrected here.

- **Spare-cell islands.** A fix after tape-out needed a base-layer respin, because the block had no
  spares. The spare stage (`flow/scripts/spares.tcl`) now runs right after global placement, so that
  detailed placement, the trees, every repair and the router see the spares. It puts 34 islands over
  the L, weighted by logic: 66 units of a mix of inverters, buffers, NAND2, NOR2, AND2, OR2, XOR2,
  XNOR2, AOI21, OAI21, AO22, AOI22 and scan flops, 1,388 cells and 167.5 um2 in all (1.43% of the
  routed cell area), each island with its own tie cells. Every input is tied, every output is open,
  and the flops hang on their domain's tree (one island at the register bridge on `fabric_clk`) and on
  no chain. The gates and tie cells are `dont_touch`, and the spares are placed `FIRM`, so each island
  stays in one piece. The block plan gives the mix, the sizes and why (section *Spare cells*).
  `make spare-check`, in `make signoff`, holds the final layout to the spare stage's plan and fails
  on a missing or resized spare, an input not tied, an output connected, a flop off its tree or on a
  chain, or an island short of a class (`make spare-check-broken` shows it failing on six faults).
  Every cell outside the SRAM channels has a spare of each class within 28.6 um (26.6 to
  28.6 um by class). `make views` writes the spare map `views/jialing_hoc.spares.csv`.
- **Hold margin for the top level.** Timing inside a top level has read hold inside a block 4 to 6 ps
  worse than the block alone, and release 1.0.1 met hold at FF by +5.1 ps. Hold is now repaired with
  12 ps of margin after the trees, at global route and in the ECO, on top of the 8 ps clock
  uncertainty. Sign-off reads +23.1, +18.6 and +10.8 ps at SS, TT and FF in both modes, and
  setup at SS stays met (+12.7 ps). The tree stage first had 18 ps, which took 8,005 hold buffers
  there against 2,018 at 12 ps (trial run P19, `runs/p19_spare_trial.rst`).
- **Tree stage.** With the spares in, two clock gate copies fell on one point, and the tree builder
  left one of them unclocked (run P19). Each gate now takes a point of its own, and the stage fails on
  any clock pin without a net.
- **Checks.** The scan simulation counts the spare flops apart and fails on a scan flop off the chains
  or a spare flop on one (`make scan-sim-spare-on-chain`). The floorplan check counts spare flops
  apart from the scan flops, and the curve file report skips repeaters with open outputs.

| Target | Required | Measured (run P21) | Source |
|---|---|---|---|
| core clock, setup with 5% OCV | 889 ps, slack >= 0 | +12.7 ps at SS, +141.0 ps at TT, +194.7 ps at FF (func) | sign-off `slack` |
| hold at SS, TT and FF, both modes | slack >= 0, and 10 ps for timing inside the top level | +23.1 ps SS, +18.6 ps TT, +10.8 ps FF, in func and shift | sign-off `slack` |
| fabric clock and scan shift | 2.5 ns and 10 ns, slack >= 0 | met; shift setup +5.07 ns at SS | sign-off `slack` |
| throughput | >= 1,000 pixels per kcycle | 1000 | bench `workload` |
| latency, input to output | <= 16 cycles | 13 | bench `workload` |
| cells | about 48,000 (estimate) | 75,596 at synthesis, 79,228 placed with trees, scan, repair and 1,388 spare cells | sign-off `size`, `make layout-check` |
| outline | die at most 39,240 um2 | 234.36 x 167.4 um, 39,232 um2 | sign-off `goals` |
| SLVT share | <= 35% | 23.4% of 79,228 cells | `make layout-check` |
| starting utilization | 53% over the L | 52.8% at the floorplan, 57.5% routed | floorplan stage, `make layout-check` |
| spare cells | about 1.5% of the cell area, every class within 30 um of every cell | 34 islands, 1,388 cells, 167.5 um2 (1.43% of 11,683 um2); each class within 26.6 to 28.6 um of every cell outside the SRAM channels, and within 79.4 um of the channels' cells | `make spare-check` |
| curve file (register file) | report area and read slack | 2080.9 um2 in 13,012 cells (2136 registers, 470 clock gates, 397 of them copies), 12.4% of the area SLVT; worst read path +25.4 ps at SS | `make curve-file-report` |
| bench | every run passes | 16 of 16 on RTL; 24 of 24 gate-level on both netlists | sign-off `bench`, `gatesim` |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| coverage | 90% lines and branches | 97.2% lines, 97.3% branches, one exclusion with its reason | sign-off `coverage` |
| static IR drop | <= 3% per rail | 1.27% on VDD and 1.29% on VSS (9.0 mV at most), fed at the M9 pins, 3 mW per SRAM | sign-off `ir` |
| signal layers | M1 to M7, M8 and M9 for supplies | no signal wire above M7 | sign-off `routing` |
| DRC, LVS | clean | 0 router markers; the kit's deck finds no marker outside the rules that stock blocks break (42,325 such markers); LVS traces every pin | sign-off `routing`, `drc`, `lvs` |
| antennas | clean | not applicable: the kit has no antenna rules | sign-off `antenna` |
| clock trees | skew <= 10% of the period, insertion <= 500 ps at SS | core_clk skew 76.8 ps SS, 60.7 ps TT, 52.9 ps FF; insertion 376.7 ps at SS (mean 342.1 ps); fabric_clk skew 2.8 ps | `make layout-check` |
| clock-pin slew of registers | <= 60 ps at TT | 43.6 ps | sign-off `clocks` |
| scan | eight chains, no chain across domains | 8 chains, 10,840 stages, shift passes on the final layout; the 132 spare flops are on no chain | `make scan-sim-final` |
| control outputs after reset | never unknown | 6 of 6 known from the third edge after reset | `make xcheck` |
| hand-off views | committed views equal the rebuilt ones; they agree with the block and stand alone | 11 of 11 views equal (sign-off `rebuilt`); late and early Liberty views within 0.4 ps of the block at SS, TT and FF; the SDC views, read with nothing sourced, give the block's slacks within 0.3 ps | sign-off `rebuilt`, `make liberty-check`, `make views-top-check` |
| exceptions | each with its reason, no wider than it | 17 in both modes; 81 of 23,604 endpoints under one in func, 80 of 35,667 in shift | sign-off `exceptions`, `make exception-reach` |
| power | report | 60.7 mW on the workload at 889 ps (clock 7.6 mW, leakage 0.94 mW, SRAMs 30.8 mW as stated) | sign-off `power` |

The cell count is above the plan's estimate of 48,000, with the sizing parameter `CURVE_ENTRIES` at
40, the smallest count that holds the three standard curves (32 cannot, see the block plan). The
synthesis at 48 entries gave 79,575 cells. The larger units are the BT.709-to-BT.2020 matrix, the
curve file and the graphics gain and blend. The design is neither padded nor cut to meet the estimate.
The placed count includes the 1,388 spare cells, which the spare row gives apart.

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

| Figure | Release 1.0.1 (run P18) | Release 1.1 (run P21) |
|---|---|---|
| cells placed, cell area | 76,535, 11,415 um2 | 79,228, 11,683 um2 (1,388 spare cells, 167.5 um2) |
| utilization at the floorplan, routed | 52.8%, 56.6% | 52.8%, 57.5% |
| setup at SS, TT, FF | +15.5, +128.1, +174.0 ps | +12.7, +141.0, +194.7 ps |
| hold at SS, TT, FF (both modes) | +23.4, +13.2, +5.1 ps | +23.1, +18.6, +10.8 ps |
| hold buffers inserted at the tree stage, global route, ECO | 1,208, 17, 88 | 2,018, 264, 309 |
| hold buffers in the final layout | 656 | 1,714 |
| core_clk skew at SS, TT, FF | 64.5, 46.7, 38.9 ps | 76.8, 60.7, 52.9 ps |
| core_clk insertion at SS, latest and mean | 376.8, 344.6 ps | 376.7, 342.1 ps |
| power on the workload | 60.2 mW | 60.7 mW |
| SLVT share | 24.2% | 23.4% |
| curve file area, read slack | 2075.4 um2, +15.8 ps | 2080.9 um2, +25.4 ps |

### Open items

What is open and what was not checked in release 1.2 (nothing was open in its `signoff/pending`):

- Release 1.2 changes M6 and V5 as well as M1 to M5 and V1 to V4. The joined write strobe's net
  (`u_regs/net4076`) had one via to M6 in 1.1, which its new route does not need. The same strobe
  before its buffer (`u_regs/_2317_`, wired on M1 to M3 only) would have kept M6 and V5; that join
  was not tried.
- The detailed router does not check corner spacing against special wiring, which holds every
  untouched net during the ECO's routing. The ECO stage therefore checks each round with the
  router's rule checker over the changed nets' extent and 5 um around it, and sign-off's `routing`
  check covers the whole block. The guides of the held nets are dropped from the ECO's database;
  they are not part of the layout.
- The two new flops are on no scan chain, so the scan test does not reach them; scan mode holds them
  at 0. Equivalence compares the patched layout with `scan_en` and `scan_mode` at 0 only, and the
  four-state check (`make eco12-xcheck`) covers `scan_mode` at 1.
- The bench's checks that forbid an outcome of the new bit (none at an early start, `irq` not rising
  for a reset in the cycle after a boundary, 0 after a core reset, the old value from a read in the
  boundary cycle) were seen to pass on the patched RTL and netlist but were not seen to fail on a
  faulty 1.2 design, since 1.1 never sets the bit. The cycle-exact cases rest on sweeps whose
  alignment `tb/README.rst` explains.
- Island 24 has no AND2 left. The spare check reports a class that the patch used up as
  information and fails on a class missing for any other reason.
- Hold keeps 10 ps for the top level at every corner, but only just at FF: the worst path (+10.8 ps)
  ends on a data input of the statistics SRAM, whose timing views are typical only, so that figure is
  an estimate like every SRAM path's. The 4 to 6 ps that a top level may take are a figure from other
  blocks; this block has still not been timed flat inside a top level.
- The core clock tree's skew is 76.8 ps at SS in 1.1 and 1.2, within its 88.9 ps limit, up from
  64.5 ps in 1.0.1; the cause was not traced. Sign-off's port skew of the core clock at SS is
  39.0 ps against its limit of 44.5 ps.
- The cells in the SRAM channels lie up to 79.4 um from the nearest spare, since no island may sit in
  a channel.
- The SRAMs have typical views only, so paths through them, their power and the IR drop are
  estimates, as sign-off notes.
- The early Liberty views come from the project's own script, not from the timer's model writer. Their
  clock-to-output tables are the late view's moved by the block's early-late difference at the pin's
  own load, so their slope over load and their output transitions are the latest path's. They were
  compared with the block at 5 fF only. The Liberty views cover the `func` mode only.
- The SDC views name a register clock pin inside the block as the reference of every port delay, so
  only a timer with the block's netlist can read them. The `fabric_clk` reference pin is a spare
  flop's clock pin (`spare_i27_flop_1/CLK`, on an island that release 1.2 does not use).
- The views were read into a top level of one instance only. The block has not been placed or timed
  in the SoC's own top level. The LEF abstract's `SIZE` is the bounding rectangle of the L.
- In `shift`, the fabric domain's 93 flops take the scan enable against the core domain's reference,
  across the two clock trees. That assumes the tester drives both clock ports from one edge.
- Sign-off's DRC deck runs on a sample of the die's windows.
- Sign-off's `rtl` check is not a full proof: a few compare points of the matrix's adder tree rest on
  random cycles, as its note says.
- The cell count at synthesis is 57% above the estimate (see above).

## Hand-off views

`make views` writes the views that chip integration receives from the final database, and
`doc/integration.rst` says how to place and connect the block with them. The views of release 1.2 were
written the same way by `make eco12-views` at the release 1.2 commit from the ECO's final database and
are committed in `views_1_2/`. Between releases 1.1 and 1.2 the LEF, both SDCs and the output order
are the same, the Liberty views differ by at most 0.63 ps, and the 1.2 spare map adds the function of
each spare that the change uses. `views/` holds the views of run P28's layout, which run P29 built
again and signed off: its LEF, output order and SDC views equal release 1.2's, and its Liberty views
differ, as the status above says.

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
| `views/` | the text views of run P28's layout for chip integration (see the status above) |
| `views_1_2/` | the text views of release 1.2, built from the ECO's layout, which later views are compared with |
| `signoff/` | sign-off configuration, its common settings, locked limits, pending list |
| `runs/` | run table and run records |

## Tools

The flow uses the machine's OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3. Sign-off is the installed `signoff`
command, and only its `SIGNOFF PASS` counts as signed off. `.ci/run` installs the Debian packages that
the scripts use and checks that the tools are present.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: vectors against the model, model self-test, the committed views read into a top level (`views-abstract-check`, and a broken copy, which must fail), the committed views against those of release 1.2 (`views-release-check-committed`, and a broken copy, which must fail), `signoff run --only lock,design,bench,coverage,mutants`, the random start check, synthesis and the flow through placement, `signoff run --early` on the placed database, and the floorplan check on the floorplan and placed databases |
| `make cases` | regenerates the bench vectors from `tests/cases/*.json` |
| `make bench` | `signoff run signoff/jialing_hoc.toml --only lock,design,bench` |
| `make place-report` | synthesis, floorplan, the spare islands after global placement, placement and the placed reports under `build/place/reports` |
| `make scan-sim` | stitches the eight scan chains on the placed database and simulates shift through every chain |
| `make cts` | clock trees, the chains reordered along them, and timing repair |
| `make global-route` | global routing with repair on its parasitics |
| `make gds` | detailed routing, the ECO stage on extracted parasitics, hold repaired again on parasitics extracted after the ECO's routes (only the new buffers' nets routed), the threshold-voltage ECO on parasitics extracted after that, the threshold-voltage recovery (slower flavours where slack allows, the ports' paths kept), stronger drivers for register clock pins over 57 ps at TT and core_clk's mean insertion at TT held to release 1.2's by the flavour of the trunk buffers and then of the hub net's buffers, with every net left without wires routed again (the hold and clock stages run again with the named nets routed too when the router stops with DRT-1231), fill, the final database, DEF and netlist under `build/final`, and the GDS |
| `make final-image` | the picture of the routed block |
| `make curve-file-report` | cells, area, SLVT share and worst read-path slack of the curve file on the final layout with extracted parasitics |
| `make views` | the hand-off views under `build/views` (see below) |
| `make views-update` | copies the text views into `views/`, where sign-off compares them with the rebuilt ones |
| `make views-abstract-check` | reads the committed views into a top level of one instance: LEF pins against each Liberty view, the link, the notch, the pins' edges, top-level timing; `make views-abstract-check-broken` shows it failing on a broken copy |
| `make views-release-check` | the built views against `views_1_2/`: LEF and pin order equal, every command of the SDC views kept, and no port's timing in a late or early Liberty view worse by more than 2 ps; `make views-release-check-committed` compares the committed views, and `make views-release-check-broken` shows the check failing on five planted faults |
| `make views-top-check` | `views-abstract-check`, then each committed SDC view timed on the built netlist and SPEF at SS, TT and FF in sessions that cannot source anything, against the same timing from `constraints/`; `make views-top-check-old-sdc` shows it failing on the SDC views of release 1.0, and `make views-sdc-lost` the SDC stage failing on a derate that `write_sdc` drops and an exception without a reason |
| `make liberty-check` | times every port group from each corner's late and early Liberty views and from the block, and fails on a difference over 2 ps or 1%; `make liberty-check-late-as-early` shows it failing when the late views stand in for the early ones |
| `make exception-reach` | the endpoints under each timing exception of both modes on the final layout, by cell pin and startpoint; fails on an exception that reaches nothing, as `make exception-reach-unreached` shows |
| `make scan-sim-final` | the shift simulation through every chain of the final layout, with the spare flops counted apart; `make scan-sim-spare-on-chain` shows it failing on a chain list that holds a spare flop |
| `make spare-check` | the spare islands of the final layout against the spare stage's plan: every spare present at its size, inputs tied to the island's own tie cell, outputs open, flops clocked from their domain's tree and on no chain, every class in every island, and each class's largest distance from any cell (at most 30 um outside the SRAM channels); `make spare-check-broken` shows it failing on six faults |
| `make xcheck` | the four-state reset check of the control outputs (Icarus, on the synthesized netlist) |
| `make random-start-check` | the bench's twelve runs on the RTL, built with Verilator's `--x-initial unique`, from the random starts of seeds 1 to 16 and from all ones; prints `RANDOM-START PASS` only when all 204 pass, and its report is `build/random_start/report.txt`; sign-off's `faults` check shows it failing on a lost reset of the gain unit's state machine |
| `make check-floorplan` | outline, notch, pins, macros, layers and scan flops of the floorplan and placed databases |
| `make layout-check` | utilization over the L, the Vt mix, the hold buffers, and the clock trees' skew, insertion delay, mean arrival and slews at SS, TT and FF on extracted parasitics, with the release 1.3 targets against the 1.2 baseline in `flow/layout_baseline_1_2.txt`; `make layout-check-baseline-shifted` shows it failing on a shifted baseline |
| `python3 scripts/power_breakdown.py RUN --macro-mw 3.0 --out DIR` | power by unit and class from a sign-off run's per-instance power and activity |
| `scripts/clock_tree_trace.tcl`, `scripts/clock_tree_summary.py` | every register's clock arrival with the clock cells above it, and its summary (earliest and latest sinks, subtrees) |
| `scripts/clock_power_estimate.tcl` | the clock network's power at TT on a database before routing, with every gate held open and shut, to compare trees |
| `make hold-check` | hold at SS, TT and FF in `func` and `shift` on the final layout's extracted parasitics, against 10 ps; `make hold-check-broken` shows it failing when the early delays of the worst path's cells are cut to a tenth |
| `make signoff` | everything to the GDS and the views, then `signoff run` and `check-floorplan`, `scan-sim-final`, `xcheck`, `random-start-check`, `layout-check`, `hold-check`, `hold-check-broken`, `spare-check`, `liberty-check`, `views-top-check`, `curve-file-report` and `exception-reach`; fails if any fails |

`make ci` passed ("ci: 10 passed, 0 failed", with the random start check) in 31 minutes on a clean
clone of commit `231ec64` beside a `make signoff` run (synthesis 5.4 minutes, global placement 18.0).
Before that check was added it passed ("ci: 9 passed, 0 failed") in 39 minutes on a clean clone of
`9ee1a0e` with nothing else running, and in 36 minutes on one of `da7293f` beside the layout run P29.
Each was run as `.ci/run` with an empty environment and `HOME`.
CI runs the flow through placement and checks the placed database, so it misses the aim of 20 minutes,
and `signoff/pending` lists that. Synthesis and placement set its time (7.3 and 21.7 minutes on
`9ee1a0e`). `make signoff` fails while any of its checks misses. The layout check and the views release
check take a miss that `signoff/pending` lists under their own keys as open, and fail on a listed row
under which nothing misses. The flow runs at eight threads (`HOC_THREADS` in `flow/flow.mk`), and its
results repeat exactly at that count.

`build/` is the only folder that the flow writes, and every result in it is rebuilt from committed
files. A stage reruns when the content of its inputs changes.
