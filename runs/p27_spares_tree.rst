=====================================================
P27: spare islands at the ports, spare flops' clocks
=====================================================

Run P27 lays out the spare and clock changes that run P26's misses asked for, from a clean clone
with an empty ``build/`` at eight threads. The clone started at ``75eb558`` and was brought forward
before the stages that later commits touch had run for the last time: ``34ee05e`` (the insertion
trim of the clock slew stage), ``62369a7`` and ``fac70a7`` (routing round a DRT-1231 stop in the ECO
hold and clock slew stages); then to ``7c1f046`` (the pending list) before sign-off, and to ``1106c52``
(this layout's views) while sign-off ran, after its ``rebuilt`` check, so that the project checks and
the last sign-off runs read this layout's views. Every stage up to the ECO ran once.
The ECO hold stage ran three times (below), the Vt ECO twice, and the recovery stage once to the end
(its first start was stopped); the stages after it ran once. The layout is that of ``fac70a7``, and
later commits change no stage input.

Synthesis, the floorplan and global placement are byte for byte those of run P26 (the global
placement database compares equal).

Spare islands
=============

Run P26's spare check failed: every spare class lay 30.6 to 32.3 um from the output port buffer
``output6480`` in the die's south-east corner, against 30 um. The spare stage runs after global
placement and covers the logic placed then, but the design repair puts each port's buffer beside its
pin only after it. The stage now counts each signal port's pin as a buffer's area of logic. On the
same global placement it gives 32 islands (34 in P26) and 67 units, and on P26's final layout the
nearest island centre lay within 24.5 um of every cell outside the SRAM channels (31.6 um with P26's
islands).

Spare flops' clocks
===================

Run P26's core clock skew missed 10% of the period at SS and TT (107.2 and 93.3 ps against 88.9):
the latest sinks were the spare flops of islands 15 and 31, at 402 to 410 ps, where the registers
ended at 381 ps. The tree builder had given the spare flops, most of the ungated registers east of
the hub, leaves of their own at the end of long branches. The tree stage now keeps the core_clk
spare flops out of the tree builder. Once the trees are balanced, each island's flops get a
``BUFx4`` (``clock_spare_iNN``) at their centre, fed from the leaf nearby whose loads' arrival plus the
buffer's delay lies nearest the registers' mean. Every island took a leaf of the gates' tree, whose
loads (the gates' clock pins) run 34 to 52 ps ahead of the registers' mean, and the buffers' 30.6 to 37.6 ps (31 islands)
put the flops at 329.0 to 353.0 ps by the stage's estimate, inside the registers' 316.6 to 371.6 ps
(spread 55.0 ps, 62.7 ps in P26 at this stage).

Insertion trim
==============

The SoC's top level balances its clocks to the block's mean insertion, which the layout check holds
within 5 ps of release 1.2's. The tree stage keeps it by its placement estimate, choosing how many
trunk buffers take SLVT. On the routed wires of this run (before the ECO stages) the mean read 348.6,
264.1 and 216.5 ps at SS, TT and FF, 6.5, 5.7 and 5.4 ps over release 1.2's: the estimate was 0.8 ps
early where P26's had been 3.2 ps late, since without the spare flops the gates' tree took another
shape. The clock slew stage now trims the mean at TT on the routed wires: trunk buffers change flavour
one at a time while that brings the mean nearer release 1.2's 258.4 ps. A flavour keeps the footprint
and pins, so no wire changes.

Routing round DRT-1231
======================

The ECO hold stage (54 buffers, 107 nets to route) stopped at 90% of its detailed route with DRT-1231
on ``u_gfx_path/g_tag[3].tag_q[25]/SE``, a scan enable pin of a net that the stage had not touched;
a trial of the clock slew stage on this run's routed database stopped the same way on
``u_regs/act_matrix[45]/SE``. A second ``detailed_route`` in the same session (``62369a7``) ran to the
end but left 55 router markers that no iteration cleared. The stages now list the nets of the pins
that the router names and exit with status 75, and ``flow/scripts/eco_retry.sh`` runs the stage again
from its input with those nets' wires destroyed as well, at most four times. The ECO hold stage's
second run routed clean (0 router markers).

Results
=======

Sign-off figures are those of ``signoff run`` in the clone's ``make signoff`` (at ``7c1f046``); the
layout check's are ``scripts/check_layout.sh`` on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - P26
     - P27
     - Target
   * - power on the workload
     - 43.60 mW
     - 43.45 mW
     - at most 58.0 mW
   * - cells (``cell_power_mw``)
     - 26.54 mW
     - 26.39 mW
     - at most 27.2 mW
   * - clock network (``clock_power_mw``)
     - 5.93 mW
     - 5.77 mW
     - at most 6.4 mW
   * - leakage (``leakage_power_mw``)
     - 0.689 mW
     - 0.689 mW
     - at most 0.80 mW
   * - setup at SS, TT, FF (func)
     - +9.5, +127.6, +172.9 ps
     - +9.5, +132.4, +175.8 ps
     - met at SS
   * - hold at SS, TT, FF (both modes)
     - +23.3, +20.3, +11.8 ps
     - +19.3, +15.0, +11.7 ps
     - 10 ps
   * - register clock-pin slew at TT
     - 55.0 ps
     - 57.0 ps
     - at most 60 ps
   * - core_clk skew at SS, TT, FF (layout check)
     - 107.2, 93.3, 86.3 ps
     - 82.8, 60.7, 49.3 ps
     - at most 88.9 ps (10% of the period); 64.5 ps at SS for release 1.3
   * - core_clk mean arrival at SS, TT, FF against release 1.2
     - -2.6, -0.9, +0.5 ps
     - -0.4, +1.2, +3.0 ps
     - within 5 ps
   * - fabric_clk mean arrival at SS, TT, FF against release 1.2
     - +1.3, +0.9, +0.8 ps
     - +0.7, +0.6, +0.5 ps
     - within 5 ps
   * - core_clk port skew at SS (sign-off, func)
     - 27.7 ps
     - 27.1 ps
     - at most 44.5 ps
   * - spare reach outside the SRAM channels (spare check)
     - 30.6 to 32.3 um
     - 23.3 to 25.1 um
     - at most 30 um
   * - spare cells
     - 34 islands, 1,388 cells, 167.5 um2
     - 32 islands, 1,404 cells, 169.8 um2 (1.47%)
     - about 1.5% of the cell area
   * - hold buffers in the final layout
     - 3,235
     - 3,188
     - at most 1,000 (release 1.3)
   * - SLVT share of the cells
     - 2.1%
     - 2.2%
     - report
   * - cells, cell area
     - 79,304, 11,563.9 um2
     - 79,286, 11,564.2 um2
     - area at most 11,683 um2
   * - IR drop
     - 0.76%
     - 0.76% (5.3 mV)
     - at most 3%

The latest core_clk sink at SS is now a curve file read register behind its port gate, at 390.5 ps,
and the spare flops lie inside the registers' spread. The SRAM clock pins arrive 10.3 ps early to
0.5 ps late against the registers' mean at SS.

Stage times at eight threads: synthesis 2.6 min, global placement 16.3, the tree stage 3.2, global
route 4.6, detailed route 25.3, the ECO 33.7, the ECO hold stage 31.5 (two runs), the Vt ECO 2.8, the
recovery 12.9, the clock slew stage 13.8 (2 gates resized, 8 nets routed, 0 router markers), the
final stage 2.6, the views 19.1.

Not met, and listed
===================

``signoff/pending`` lists each miss with its figure:

- the design check's limit of twelve bench runs, against the locked list of 14 (a tool item), which
  keeps sign-off at SIGNOFF OPEN;
- the release 1.3 targets of skew (64.5 ps; 82.8 ps here) and hold buffers (1,000; 3,188 here), and
  the Liberty views against release 1.2's (every view misses, by up to 87.9 ps on input setup at SS);
- the CI time.

The core clock skew rows at SS and TT and the spare reach row of run P26 are gone, since this layout
meets them (the layout check and the views release check fail on a listed row under which nothing
misses).

Sign-off and the project's checks
=================================

``make signoff`` ran on the clean clone from an empty ``build/`` through the GDS, the views, sign-off and
every project check, in three invocations: the first stopped in the ECO hold stage (DRT-1231), the
second was stopped after that stage's in-session retry left 55 router markers, and the third
kept every stage before it. Its sign-off run (at ``7c1f046``) failed ``rebuilt`` alone, since the
clone's committed views were still those of P26 (this layout's were committed after ``make views``
wrote them); ``design`` was open as listed, and the other 28 checks passed. On the same build
``signoff run --only rebuilt`` at ``1106c52`` passed 11 of 11, and a whole ``signoff run`` at
``1106c52`` gave SIGNOFF OPEN (29 checks passed, ``design`` open as listed; 27 minutes at six
jobs, beside CI). Every project check in the ``make signoff`` run passed:
``check_floorplan``, ``SCAN PASS`` (8 chains, 10,854 stages), ``XCHECK``, the layout check (with its
listed misses open), the hold check (+19.26, +15.01, +11.68 ps at SS, TT, FF in both modes) and its
failure case, ``SPARES PASS``, the Liberty views check, ``CHECK_VIEWS_TOP``, ``CHECK_VIEWS_SDC``, the curve
file report (read path +9.5 ps at SS) and the exception reach (81 of 23,241 endpoints under an
exception in ``func``, 80 of 34,925 in ``shift``). The commits after ``1106c52`` change documents,
the pending list's CI row and the pictures only.

``.ci/run`` on a clean clone of ``1106c52`` with an empty ``HOME`` passed (``ci: 9 passed, 0 failed``) in
31 minutes, beside the last sign-off run: synthesis 6.3 minutes and global placement 16.8, the early
sign-off and the floorplan check on the placed database passing.
