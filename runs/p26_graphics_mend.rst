========================================================
P26: the graphics mends laid out, and hold on the ports
========================================================

Run P26 is the layout of the two graphics path mends (``6f096bb``) with the power flow of the
release 1.3 work, built from a clean clone with an empty ``build/`` at eight threads. The clone started
at ``cc58e1d`` and was brought forward three times before the stage that each change touches had run
for the last time: ``9ebcdc0`` (the ECO hold stage reads parasitics before constraints), ``2a19c61``
(the Vt ECO the same) and ``16c0256`` (the clock slew stage). Every stage before the ECO hold stage
ran once. The layout is therefore that of ``16c0256``, and later commits change no stage input.

The mends
=========

Both faults were in the reader of the line buffer and the queue behind it.

- After a frame without graphics, the reader stays in SEEK and took a graphics start of frame at any
  time, also one that arrived in the blanking after the frame's last beat. That graphics frame was
  taken for the ended frame and flushed, and the next release discarded the line buffer up to the
  following start, so every later frame was transparent. The frame sequence now tells the reader
  when the last beat has been taken (``video_ended``, from that edge to the next release), and a start
  that arrives then waits for the release.
- The frame tag is one bit. After two early starts it has its old value again, so pixels of frame A
  still in the graphics pipeline when C started were written into the queue as C's. Every pixel in
  flight at a release or an early start is now marked stale (``live_q`` beside the stage valid bits)
  and dropped on arrival. A restart while the reader still looked for the previous restart's start
  began the same search again, so two early starts took one graphics frame between them. The reader
  now counts such restarts (``sof_skip_q``, up to seven, cleared by a release) and passes one start of
  frame for each.

The scenarios ``absent_paced`` and ``early_pair`` (``tests/cases/``) were written from the rules of the
block plan without reading the RTL. On the RTL before the mend (``7b93762``) both fail: frames 5 to 8
of ``absent_paced`` are blended transparent from their first beat (output beat 6,144), and C's pixel
x 21 of line 0 in ``early_pair`` is composed with GA's pixel (output beat 166), and from x 28 on with
GB's. With B of four beats, C's pixels x 24 to 27 met GA's. After the mend all 14 runs pass on the
RTL (``signoff run --only lock,design,bench,coverage,mutants,faults``: lines 97.2%, branches 97.1%,
mutants 30 of 30 and 20 of 20, faults 4 of 4) and at gate level on the synthesized and final
netlists (sign-off ``gatesim``, 28 of 28).

Hold
====

The ECO stage repairs hold on the wires it starts from and then routes every signal net again, which
took 7 ps from a skid register's path in run P25. A new stage (``flow/scripts/eco_hold.tcl``) repairs
hold to 12 ps on parasitics extracted after those routes and routes only the new buffers' nets, with
every other cell locked.

Its first version ran on a second build of the same commits in the working checkout, whose global
route reports equal the clone's line for line. It read the constraints before the parasitics, as the
earlier stages do, and read
+12.0 ps at FF where the recovery stage and sign-off, which read the parasitics first, found +0.1 ps
on ``s_gfx_tdata`` into the skid registers. The order decides which register each port budget takes
as its reference. The recovery stage then undid every one of its rounds, because those paths started
under the 10 ps floor, and left the cell leakage at 0.255 mW. With the parasitics read first the
stage found 109 endpoints and added 84 buffers. The Vt ECO now reads them first too, and undoes a
swap under 12 ps, the margin of the other stages (it was 3).

.. list-table::
   :header-rows: 1

   * - After
     - Setup SS
     - Hold FF (as the stage read it)
     - Hold FF (parasitics first)
   * - ECO stage, its own routes extracted
     - -20.7 ps
     - +10.2 ps
     - +0.1 ps
   * - ECO hold stage, first version (52 buffers)
     - -20.7 ps
     - +12.0 ps
     - +0.4 ps at the final layout (hold check)
   * - ECO hold stage, parasitics first (84 buffers), routes extracted
     - -20.7 ps
     - +11.9 ps
     - +11.9 ps
   * - Vt ECO (50 cells to SLVT)
     - +16.2 ps
     - +11.9 ps
     - +11.9 ps

``make hold-check`` now holds the final layout to 10 ps at SS, TT and FF in both modes
(``scripts/check_hold.tcl``). On the layout with the first version it failed at TT (+7.94 ps) and FF
(+0.41 ps) on ``s_gfx_tdata[122]``. ``make hold-check-broken`` cuts the early delays of the worst
path's cells to a tenth and must see the check fail on that endpoint: on this layout it read
-17.53 ps on ``u_gain_unit/max_sum_q[29]``.

Clock slew
==========

Sign-off of the layout before the clock slew stage failed ``clocks`` with 65.9 ps at TT (limit 60)
on the registers of the graphics queue's entry 10, whose RTL gate (ICGx4) drives 23 registers. No
stage timed the typical corner's slews. The clock slew stage (``flow/scripts/clock_slew.tcl``) gives
each clock cell whose register pins exceed 57 ps at TT the next stronger master: that gate went to
ICGx6p67DC in two steps and one gate copy of the statistics (57.1 ps) to ICGx5, with 8 nets routed
again and no router marker.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (P23)
     - P25
     - P26
     - Target
   * - power on the workload
     - 60.73 mW
     - 43.59 mW
     - 43.60 mW
     - at most 58.0 mW
   * - cells (``power_mw - macro_power_mw``)
     - 29.93 mW
     - 26.53 mW
     - 26.54 mW
     - at most 27.2 mW
   * - clock network (``clock_power_mw``)
     - 7.63 mW
     - 5.89 mW
     - 5.93 mW
     - at most 6.4 mW
   * - leakage (``leakage_power_mw``)
     - 0.94 mW
     - 0.688 mW
     - 0.689 mW
     - at most 0.80 mW
   * - setup at SS, TT, FF (func)
     - +12.7, +141.0, +194.7 ps
     - +9.5, +140.4, +186.5 ps
     - +9.5, +127.6, +172.9 ps
     - met at SS
   * - hold at SS, TT, FF (both modes)
     - +23.1, +18.6, +10.8 ps
     - +19.7, +10.3, +4.8 ps
     - +23.3, +20.3, +11.8 ps
     - 10 ps
   * - register clock-pin slew at TT
     - 43.6 ps
     - not judged
     - 55.0 ps
     - at most 60 ps
   * - core_clk skew at SS, TT, FF
     - 76.8, 60.7, 52.9 ps
     - 80.3 ps at SS
     - 107.2, 93.3, 86.3 ps
     - at most 88.9 ps (10% of the period); 64.5 ps at SS for release 1.3
   * - core_clk mean arrival at SS, TT, FF
     - 342.1, 258.4, 211.1 ps
     - 354.1, 267.8, 219.4 ps
     - 339.5, 257.5, 211.6 ps
     - within 5 ps of 1.2
   * - fabric_clk mean arrival at SS, TT, FF
     - 75.5, 54.5, 42.9 ps
     - 75.6, 54.4, 42.7 ps
     - 76.9, 55.4, 43.6 ps
     - within 5 ps of 1.2
   * - hold buffers in the final layout
     - 2,591
     - 2,450
     - 3,235
     - at most 1,000
   * - SLVT share of the cells
     - 23.4%
     - 2.2%
     - 2.1%
     - report
   * - cells, cell area
     - 79,228, 11,683 um2
     - not judged
     - 79,304, 11,563.9 um2
     - area at most 11,683 um2
   * - IR drop
     - 1.29%
     - not judged
     - 0.76% (5.3 mV)
     - at most 3%

The skew misses come from spare flops. The trace (``scripts/clock_tree_trace.tcl`` at SS) puts the
latest sinks at the eight spare flops of islands 15 and 31, 402 to 410 ps, on the stray registers'
subtree two levels below the hub. Without spares and SRAMs the spread is 302.3 to 381.0 ps (78.7 ps).
The mean arrivals are within 3 ps of release 1.2's at every corner.

The layout check and the views release check now take a miss that ``signoff/pending`` lists under
their own keys as open. Each fails on a listed row under which nothing misses: the layout check run
with ``HOC_PENDING=tests/cases/pending_stale.txt`` on this layout reported ``FAIL list
layout-check/FF/core_clk_skew listed in signoff/pending, but the check does not miss it``, and the
views release check did the same for a listed ``lef`` row on the committed views.

Not met, and listed
===================

``signoff/pending`` lists each miss with its figure:

- the design check's limit of twelve bench runs, against the locked list of 14 (a tool item), which
  keeps sign-off at SIGNOFF OPEN;
- core clock skew at SS and TT over 10% of the period, from the spare flops;
- the release 1.3 targets of skew (64.5 ps) and hold buffers (1,000), and the Liberty views against
  release 1.2's (every view misses, by up to 82.5 ps on input setup at SS);
- the spare islands' reach to the southeast corner;
- the CI time.

Sign-off and the project's checks
=================================

``make signoff`` ran whole on the clone at ``8e373d7``, with every stage kept. Its sign-off run failed
``record``, since ``runs/signoff.csv`` lacked the goal figure ``cell_power_mw``, and ``scan-sim-final``
failed, since the simulation had no model for the kit's DC clock gates (``ICGx8DC`` at the SRAM clocks,
``ICGx6p67DC`` from the clock slew stage). Both were mended in ``96ed416``, and on the same build
``signoff run`` then gave ``SIGNOFF OPEN`` (29 checks passed, ``design`` open as listed, ``record`` 19 of 19), and ``make scan-sim-final`` gave ``SCAN PASS`` (8 chains, 10,854
stages). In the ``make signoff`` run the floorplan check, ``XCHECK``, the layout check (with its listed
misses open), the hold check and its failure case, the Liberty views check and ``CHECK_VIEWS_TOP``
passed, and so did the curve file report (read path +9.7 ps at SS) and the exception reach (81 of
23,241 endpoints under an exception in ``func``, 80 of 34,925 in ``shift``). The spare check failed: every spare class reaches 30.6 to 32.3 um outside
the SRAM channels, against 30 um, from the output port buffer ``output6480`` in the die's southeast
corner. That check does not read ``signoff/pending``, so ``make signoff`` fails on it, and the miss is
listed there.
