==========================================================
P24: SRAM clock gates and a tree with half the gate copies
==========================================================

The first full trial of release 1.3 took the two largest shares of run P23's breakdown: the SRAM
clock pins and the ungated core tree. It was built from a clean clone of ``4dabeca`` (the 1.2 function
in the sources) with the SRAM gates in the RTL, the tree stage as committed in ``ee63d98`` without its
trunk step, and the kit's hold buffers in hold repair (``2677f25``). It had no threshold-voltage
recovery stage and no register gating. ``make gds`` ran at eight threads beside other runs.

Tree stage
==========

The tree stage was judged before routing, on the placed database of this run, with
``scripts/clock_power_estimate.tcl``. It times the database at TT with every clock gate held open and
then held shut, on this run's tree stage output. Held shut, the clock network draws what switches on every edge whatever the
enables do, which is the part that a tree change moves.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - 1.2 (run P23)
     - 1.3 trial
   * - clock gates, of which copies
     - 1,224, 973
     - 791, 535
   * - tree buffers (the tree builder's)
     - 438
     - 297
   * - clock power with every gate shut (estimate at TT)
     - 6.46 mW
     - 4.68 mW
   * - core_clk spread at SS (estimate), 1% to 99%
     - 60.9 ps, 325.7 to 360.2 ps
     - 59.5 ps, 327.0 to 373.9 ps
   * - worst register clock slew at SS
     - 57.6 ps
     - 74.8 ps

The gates now take up to 32 registers within 45 um. A first try split gated nets whose slowest load
was over 55 ps before the tree was built, and split 699 of them, since before the tree every clock
pin has the SDC's ideal transition. The split now runs after the tree, on propagated clocks, at 75 ps,
and split 65.

Final layout
============

Routing found no overflow and left 0 router markers. Sign-off's ``slack`` and ``power`` checks ran on
the final database (``signoff run --only power,slack,clocks``), and the layout check on the same
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run P23)
     - 1.3 trial
     - Target
   * - power on the workload
     - 60.73 mW
     - 45.57 mW
     - at most 58.0 mW
   * - cells (power less the SRAMs' 17.06 mW)
     - 29.93 mW
     - 28.50 mW
     - at most 27.2 mW
   * - clock network
     - 7.63 mW
     - 5.87 mW
     - at most 6.4 mW
   * - leakage
     - 0.94 mW
     - 0.94 mW
     - at most 0.80 mW
   * - SRAM clock pins
     - 15.13 mW
     - 1.40 mW
     - counted apart
   * - setup at SS, TT, FF (func)
     - +12.7, +141.0, +194.7 ps
     - +10.2, +129.8, +174.5 ps
     - met at SS
   * - hold at SS, TT, FF (func and shift)
     - +23.1, +18.6, +10.8 ps
     - +27.6, +17.6, +9.0 ps
     - 10 ps
   * - core_clk skew at SS (layout check)
     - 76.8 ps
     - 59.4 ps
     - at most 64.5 ps
   * - core_clk mean arrival at SS, TT, FF
     - 342.1, 258.4, 211.1 ps
     - 344.8, 259.2, 210.7 ps
     - within 5 ps
   * - fabric_clk mean arrival at SS, TT, FF
     - 75.5, 54.5, 42.9 ps
     - 84.6, 60.6, 47.8 ps
     - within 5 ps
   * - hold buffers in the final layout
     - 2,591
     - 2,377 (2,361 HB4xp67)
     - at most 1,000

The clock network is split in the breakdown as 3.87 mW of tree buffers (5.30 in 1.2), 1.13 mW of gate
copies (1.67) and 0.79 mW of RTL gates (0.60, now with larger gated nets behind each). Register clock
pins (5.56 mW) and logic (13.31 mW) did not move, and cell leakage is still 0.30 mW, SLVT 0.248 mW.

What it showed
==============

- The SRAM gates take the SRAM clock pins from 15.13 to 1.40 mW, as the enables' duty (11.4% for the
  line buffers, 0.8% for the statistics SRAM) gave. The total meets its target on this alone.
- The tree meets the clock target and the core skew target. The skew fix (a stray register stays in
  its own subtree) and the larger gated nets together took the skew from 76.8 to 59.4 ps.
- The core clock's mean arrival stayed within 3 ps of 1.2's at every corner without a trunk step.
  The tree stage's estimate was 351.5 ps against 1.2's 345.0 ps, yet routing brought it to 344.8 ps:
  the estimate's offset from the routed figure is not the same for both trees, so the trunk step now
  in the flow makes one swap at most here.
- The fabric clock's tree came out 9.0 ps late at SS: the tree builder gave it 97.2 ps at the tree
  stage where 1.2's had 82.1 ps, with no change to its registers. The tree stage now takes its
  buffers to SLVT a level at a time from the root until its mean meets 82.1 ps by the same estimate.
  On this run's placement that gives 84.7 ps.
- Hold at FF is 9.0 ps from a skid register to a line buffer's write data and 9.9 ps into a skid
  register from ``s_gfx_tdata[105]``, under the 10 ps margin. The ECO stage's hold repair, at 12 ps,
  left both. Not fixed yet.
- The hold buffers fell by 8% only. Half of them sit on scan links (1,192 in 1.2), where a flop's
  output meets its chain neighbour's scan input: the kit's hold buffer gives each link its delay in
  one cell, but every link still takes one. The target needs fewer links short of the margin, not
  slower buffers.
- The cells' power missed by 1.3 mW. This run had no threshold-voltage recovery (SLVT cells draw more
  internal power as well as leakage) and no register gating.

Views against release 1.2
=========================

``make views`` wrote the trial's hand-off views, and ``scripts/check_views_release.py`` compared them
with ``views_1_2/``. The LEF abstract and the pin order are byte-equal, and both SDC views keep every
budget, clock and exception of 1.2 (978 commands each). The Liberty views fail on every corner:

::

   FAIL  liberty_SS.setup            232 ports; worst +103.543 ps at s_gfx_tdata[33]
   FAIL  liberty_SS.hold             230 ports; worst +57.376 ps at s_gfx_tdata[40]
   FAIL  liberty_SS.clock_to_output  84 ports; worst +131.640 ps at scan_out[4]
   FAIL  liberty_SS_early.clock_to_output  84 ports; worst +175.242 ps at m_video_tdata[4]
   FAIL  liberty_SS.clock_tree_path  2 ports; worst +14.267 ps at core_clk (min_clock_tree_path)
   FAIL  liberty_FF.setup            232 ports; worst +51.358 ps at s_gfx_tdata[34]

Two causes were read from the paths. The kit's hold buffers sit on input port paths: on
``s_gfx_tdata[33]`` and ``ahb_hwdata[0]`` an HB4xp67 adds 102 ps at SS before the first register, so
hold repair is back to plain buffers. And a new layout moves every port path by tens of ps either way,
since the logic at the ports is placed and repaired afresh; the earliest clock insertion moved by
14 ps because the skew fix took the three early registers off the gates' tree. Holding the ports to
1.2's Liberty figures within 2 ps needs the port paths constrained to 1.2's windows in the flow, which
this trial did not do.

Not checked
===========

Sign-off ran only ``power``, ``slack`` and ``clocks`` here. DRC, LVS, the views and the other checks
were not run on this trial.
