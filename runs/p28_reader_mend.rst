==============================================================
P28 and P29: the graphics reader's arrival count, laid out
==============================================================

Run P28 lays out the graphics reader mended in ``e8e4b64``: a start of frame that arrived by the
video frame's last beat may still be taken or passed after that beat, so that a frame started early
and ended a few beats later takes its own waiting graphics frame. The locked bench now has twelve
runs, and its ``linebuf`` run holds that input at its end. Run P29 is one uninterrupted
``make signoff`` from a clean clone, which builds the same layout again and signs it off.

The bench before and after the mend
===================================

On the RTL before the mend (``80ecc31``, the locked bench copied in) ``signoff run --only bench``
failed ``linebuf`` at output beat 19,441, frame C's first pixel, composed with the graphics frame of
the frame before it; the other eleven runs passed. On ``e8e4b64`` all twelve passed on RTL, the
coverage check passed, the mutant check 2 of 2, and the gate-level runs 24 of 24 on both netlists of
run P28 (sign-off ``gatesim``).

Run P28
=======

A clean clone of ``e8e4b64`` with an empty ``build/``, eight threads. Every stage up to the clock
slew stage ran once, from that commit. The clock slew stage stopped in its first run: its insertion
trim changed the flavour of the last trunk buffer, ``core_clk_trunk_2``, and the incremental global
route then took up the wires of ``core_clk_hub`` and ``core_clk_trunk_net_1``, which the stage did
not route again, so it ended with 2 nets without wires. ``151cfbd`` routes every signal net that is
left without wires after the incremental global route, and goes on after the trunk with the
buffers on the hub net as one group; the clone was brought to ``151cfbd`` and the stage ran again
from its input, then the final stage, the GDS and the views. The layout is that of ``151cfbd``;
later commits change no stage input.

Clock slew stage (second run): no clock cell over 57 ps to resize; the core_clk mean arrival at TT
read 269.3 ps on the routed wires against release 1.2's 258.4 ps, 264.8 ps with the whole trunk in
SLVT, and 261.8 ps with the hub net's two buffers (``clock_delay_1``, ``clkbuf_0_core_clk_hub``) in
SLVT as well, where no LVT trunk or hub buffer was left. 0 router markers, 0 nets without wires.

Other stages: global route without overflow and with no guide above M7; detailed route 0 router
markers; the ECO 502 cells added, moved or resized (0 markers); the ECO hold stage 57 cells, 114 nets
routed, 0 markers, no DRT-1231 stop; the Vt ECO 13 cells to SLVT. Stage times at eight threads:
synthesis 3.6 min, global placement 17.1, the tree stage 3.5, its repair 3.7, global route 5.6,
detailed route 33.4, the ECO 46.5, the ECO hold stage 17.6, the Vt ECO 3.2, the recovery 14.2, the
clock slew stage 14.8, the final stage 1.6, the views 13.9.

Results of run P28
==================

Sign-off figures are those of ``signoff run`` in P28's ``make signoff`` (at ``151cfbd``); the layout
check's are ``scripts/check_layout.sh`` on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - P27
     - P28
     - Target
   * - power on the workload
     - 43.45 mW
     - 43.30 mW
     - at most 58.0 mW
   * - cells (``cell_power_mw``)
     - 26.39 mW
     - 26.23 mW
     - at most 27.2 mW
   * - clock network (``clock_power_mw``)
     - 5.77 mW
     - 5.63 mW
     - at most 6.4 mW
   * - leakage (``leakage_power_mw``)
     - 0.689 mW
     - 0.688 mW
     - at most 0.80 mW
   * - setup at SS, TT, FF (func)
     - +9.5, +132.4, +175.8 ps
     - +7.7, +140.7, +179.1 ps
     - met at SS
   * - hold at SS, TT, FF (both modes)
     - +19.3, +15.0, +11.7 ps
     - +17.1, +19.3, +11.6 ps
     - 10 ps
   * - register clock-pin slew at TT
     - 57.0 ps
     - 55.9 ps
     - at most 60 ps
   * - core_clk skew at SS, TT, FF (layout check)
     - 82.8, 60.7, 49.3 ps
     - 61.0, 49.1, 45.4 ps
     - at most 88.9 ps (10% of the period); 64.5 ps at SS for release 1.3
   * - core_clk mean arrival at SS, TT, FF against release 1.2
     - -0.4, +1.2, +3.0 ps
     - +0.5, +3.3, +6.0 ps
     - within 5 ps
   * - fabric_clk mean arrival at SS, TT, FF against release 1.2
     - +0.7, +0.6, +0.5 ps
     - -1.6, -0.5, +0.4 ps
     - within 5 ps
   * - core_clk port skew at SS (sign-off)
     - 27.1 ps
     - 24.6 ps in ``func``, 28.5 ps in ``shift``
     - at most 44.5 ps in ``func``, 500 ps in ``shift``
   * - spare cells
     - 32 islands, 1,404 cells, 169.8 um2
     - 32 islands, 1,404 cells, 169.8 um2
     - about 1.5% of the cell area
   * - hold buffers in the final layout
     - 3,188
     - 3,332
     - at most 1,000 (release 1.3)
   * - SLVT share of the cells
     - 2.2%
     - 2.2%
     - report
   * - cells, cell area
     - 79,286, 11,564.2 um2
     - 79,567, 11,576.3 um2
     - area at most 11,683 um2
   * - IR drop
     - 0.76% (5.3 mV)
     - 0.78% (5.4 mV)
     - at most 3%

The mean arrival at FF is 217.2 ps against release 1.2's 211.1 ps, 1.0 ps outside the layout
check's 5 ps. The clock slew stage judges its trim by the mean at TT alone; the trim that brought TT
from +10.9 to +3.3 ps left SS at +0.5 ps and FF at +6.0 ps. The stage's log gives no FF figure
before the trim, so how far the trim moved FF was not measured.

P28's ``make signoff`` ran in two invocations (the first stopped in the clock slew stage, above).
Its sign-off run failed ``rebuilt`` alone, since the clone's committed views were P27's; the other
29 checks passed (``bench`` 16 of 16, ``gatesim`` 24 of 24, ``slack`` 36 of 36, ``goals`` 8 of 8,
``faults`` 4 of 4, ``record`` 19 of 19, ``drc`` with 0 router markers). Of the project checks, the
layout check failed on the FF mean arrival and on the pending row of the SS skew target, which this
layout meets, and ``CHECK_VIEWS_SDC`` failed by up to 4.68 ps at SS because it read P27's committed
SDC views on P28's netlist. With P28's views (``1089f60``), ``scripts/check_views_sdc.py`` on P28's
netlist and SPEF passed: largest slack difference 1.46 ps at SS, 0.14 ps at TT and 0.21 ps at FF,
in both modes. The other project checks passed: ``SCAN PASS`` (8 chains, 10,864 stages),
``XCHECK PASS``, the hold check (+17.07, +19.29, +11.55 ps at SS, TT, FF in both modes) and its
failure case, ``SPARES PASS``, the Liberty views check, ``CHECK_VIEWS_TOP``, the curve file report
(read path +9.7 ps at SS) and the exception reach.

Run P29
=======

A clean clone of ``da7293f`` (P28's views committed, the pending list brought to P28's misses) with
an empty ``build/``, eight threads: ``make signoff`` in one invocation.

``make signoff`` ran in 4 h 16 min, beside a CI run (``.ci/run`` on another clean clone of
``da7293f``, 36 minutes) for its start, and ended with "signoff: sign-off and the project's checks
passed" (status 0). Every database from global placement to the final one, the DEF and every text
view equal run P28's byte for byte; the netlist after synthesis differs in the source paths of its
attributes, and the GDS files have the same size and differ in 1,410 bytes, the first of them the
header's date (whether all are write dates was not checked). The
clock slew stage logged the same trim as in P28 (269.3, 264.8, 261.8 ps at TT).

Sign-off: **SIGNOFF PASS**, 30 checks passed (``rebuilt`` 11 of 11, the committed views equal to the
rebuilt ones), ``lock``, ``frozen``, ``antenna`` and ``levels`` not applicable. Every sign-off figure
equals P28's except the RTL simulation time. Project checks: ``check_floorplan: PASS``, ``SCAN PASS``
(8 chains, 10,864 stages), ``XCHECK PASS``, ``check_layout: PASS`` with the FF mean arrival (+6.0 ps)
and the hold buffers (3,332) open as listed in ``signoff/pending``, ``check_hold: PASS`` (+17.07,
+19.29, +11.55 ps) and its failure case (-17.74 ps at FF on the derated path), ``SPARES PASS``,
``check_liberty_views: PASS``, ``CHECK_VIEWS_TOP: PASS``, ``CHECK_VIEWS_SDC: PASS`` (largest slack
difference 1.46 ps at SS, 0.14 at TT, 0.21 at FF, both modes), the curve file report (read path
+9.7 ps at SS) and the exception reach (81 of 23,228 endpoints in ``func``, 80 of 34,889 in
``shift``).

Stage times at eight threads: synthesis 3.9 min, global placement 19.0, the tree stage 4.9, its
repair 4.3, global route 7.0, detailed route 30.1, the ECO 37.7, the ECO hold stage 18.4, the Vt ECO
3.2, the recovery 15.1, the clock slew stage 15.2, the final stage 2.1, the views 17.5, sign-off
about half an hour and the project checks about 35 minutes.

Open
====

``signoff/pending`` lists, each with its figure: core_clk's mean arrival at FF (+6.0 ps against 5,
since the clock slew stage judges its trim at TT alone); the release 1.3 targets of at most 1,000
hold buffers (3,332) and Liberty views within 2 ps of release 1.2's (every view misses, input setup
up to +91.2 ps at SS on ``s_gfx_tuser``); and the CI time (36 minutes beside this run, 39 alone on a clean clone of ``9ee1a0e``, against the
aim of 20).

