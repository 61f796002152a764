====
Runs
====

One row per flow run that decided something, failed ones too. Each has a record beside this file.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the locked uncertainty and scan flops:
with ideal clocks up to P4, with the built trees from P5 (marked GR where global-route parasitics
are meant), and as sign-off read it from extracted parasitics where the row says so. Overflow is
global-routing overflow. DRC is the router's markers and sign-off's deck.
``runs/signoff.csv`` holds the main figures that sign-off's ``record`` check compares with. Its rows
were written by run P26 (``signoff run --record`` with the checks that make the figures), since the
power work and the mends moved the power from 60.7 to 43.6 mW.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - ``c003480`` (graphics path of 10:05)
     - placement
     - -109.1
     - -7,238
     - not judged
     - none
     - not run
     - 12,005
     - ``p1_trial_placement.rst``
   * - P2
     - ``53f84c6``
     - placement
     - +9.8
     - 0
     - not judged
     - none
     - not run
     - 10,930
     - ``p2_placement_40.rst``
   * - P3
     - ``9bb0f45``
     - placement
     - +10.0
     - 0
     - not judged
     - none
     - not run
     - 11,006
     - ``p3_scan_enable.rst``
   * - P4
     - ``11df819``
     - scan chains stitched after placement
     - +9.09
     - 0
     - +9.22 (ideal clocks)
     - not run
     - not run
     - 11,006 less 14
     - ``p4_scan_stitch.rst``
   * - P5
     - ``4366822``
     - clock trees and global route
     - -32.0 (GR)
     - -330 (GR)
     - +24.9 SS, +4.4 FF (GR)
     - none
     - not run
     - not reported
     - ``p5_clock_tree.rst``
   * - P6
     - ``d613f67`` and the stages of ``95c4a22`` before the SRAM turned upright
     - detailed route stopped in pin access (DRT-0073)
     - +5.4 (GR)
     - 0 (GR)
     - +19.6 SS, +5.0 FF (GR)
     - none
     - not reached
     - not reported
     - ``p6_route_turned_sram.rst``
   * - P7
     - ``4948fe6`` (flow), ``78f885b`` (sign-off)
     - GDS and a whole sign-off run
     - -4.9 (sign-off)
     - -4.9 (sign-off)
     - -3.0 SS, -11.4 FF (sign-off, 143 endpoints at FF)
     - none
     - 0 router markers, 0 judged DRC markers
     - 12,233
     - ``p7_first_full_pass.rst``
   * - P8
     - ``5578587`` (ECO, hold margin 3 ps)
     - ECO, GDS and a whole sign-off run
     - +4.7 (sign-off)
     - 0 (sign-off)
     - +9.3 SS, -0.005 FF (sign-off, one endpoint)
     - none
     - 0 router markers, 0 judged DRC markers
     - 12,253
     - ``p8_eco.rst``
   * - P9
     - ``d817997`` (ECO, hold margin 5 ps)
     - ECO, GDS and a whole sign-off run: OPEN, only ``rtl`` open
     - +7.2 (sign-off)
     - 0 (sign-off)
     - +8.7 SS, +1.3 FF (sign-off)
     - none
     - 0 router markers, 0 judged DRC markers
     - 12,262
     - ``p9_eco_margin.rst``
   * - P10
     - ``c42888a`` (RTL), checked in a scratch clone
     - synthesis and floorplan only, for the ``rtl`` check
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not reported
     - ``p10_blend_names.rst``
   * - P11
     - ``a8ab724`` and trials before it, tree stage only
     - clock tree trials on three inputs
     - not judged
     - not judged
     - hold buffers counted: 1,436 with the chains in tree order
     - not run
     - not run
     - not reported
     - ``p11_clock_tree_trials.rst``
   * - P12
     - ``a8ab724`` (flow), RTL ``c42888a``
     - ECO, GDS and two whole sign-off runs: FAIL on four gate enables and the stale ``rtl`` row
     - -10.4 (sign-off)
     - -23.2 (sign-off, 4 endpoints)
     - +17.5 SS, +11.9 TT, +4.8 FF (sign-off)
     - none
     - 0 router markers, 0 judged DRC markers
     - 11,417
     - ``p12_frozen_rtl_layout.rst``
   * - P13
     - ``6ee1c78``, clean clone, ``build/`` empty
     - ``make signoff``, stopped after sign-off: FAIL on four enable slews
     - +5.1 (sign-off)
     - 0 (sign-off)
     - +23.3 SS, +13.5 TT, +4.9 FF (sign-off)
     - none
     - 0 router markers, 0 judged DRC markers
     - 11,413
     - ``p13_clean_checkout.rst``
   * - P14
     - ``013052d``, in P13's clone from the ECO stage on
     - ``make signoff``: FAIL on one enable's setup, listed in ``signoff/pending``
     - -6.8 (sign-off)
     - -6.8 (sign-off, 1 endpoint)
     - +23.4 SS, +13.2 TT, +5.1 FF (sign-off)
     - none
     - 0 router markers, 0 judged DRC markers
     - 11,415
     - ``p14_eco_slew_margin.rst``
   * - P15
     - ``d4ac700``, in P13's clone from the ECO stage's extraction on
     - ``make views``, ``signoff run --record``, the project's checks: SIGNOFF PASS
     - +15.5 (sign-off)
     - 0 (sign-off)
     - +23.4 SS, +13.2 TT, +5.1 FF (sign-off)
     - none
     - 0 router markers, 0 judged DRC markers
     - 11,415
     - ``p15_eco_vt.rst``
   * - P16
     - ``a7bd15c``, clean clone, ``build/`` empty; release run at ``37ecba3``
     - ``make signoff`` in 2 h 1.6 min: SIGNOFF PASS, the project's checks pass; ``signoff run --release``: SIGNOFF PASS
     - +15.5 (sign-off)
     - 0 (sign-off)
     - +23.4 SS, +13.2 TT, +5.1 FF (sign-off)
     - none
     - 0 router markers, 0 judged DRC markers
     - 11,415
     - ``p16_clean_release.rst``
   * - P17
     - ``7334d3d``, clean clone, ``build/`` empty; views of ``876466b``
     - ``make signoff`` stopped by hand during the views; the new view stages and checks pass
     - not run
     - not run
     - not run
     - none
     - 0 router markers
     - 11,415
     - ``p17_flow_cleanup.rst``
   * - P18
     - ``876466b``, clean clone, ``build/`` empty, brought to ``1b28c31`` before its views
     - ``make signoff`` in 2 h 32.7 min, stopped once and resumed: SIGNOFF PASS, the project's checks pass; ``signoff run --release`` at ``1b28c31``: SIGNOFF PASS
     - +15.5 (sign-off)
     - 0 (sign-off)
     - +23.4 SS, +13.2 TT, +5.1 FF (sign-off)
     - none
     - 0 router markers, 0 judged DRC markers
     - 11,415
     - ``p18_release_1_0_1.rst``
   * - P19
     - trial clone of ``985a2ad`` with the flow of ``e7eca36`` and ``74064b0`` uncommitted, from P18's global placement
     - spare islands, the tree stage fixed once, whole sign-off without views: FAIL on ``rebuilt`` (no views) and ``record`` (cell area)
     - +12.6 (sign-off)
     - 0 (sign-off)
     - +22.2 SS, +19.8 TT, +11.5 FF (sign-off)
     - none
     - 0 router markers, 0 judged DRC markers
     - 12,085
     - ``p19_spare_trial.rst``
   * - P20
     - ``5607f90``, clean clone, ``build/`` empty
     - stopped by hand in the ECO stage once P19 showed the tree stage's hold margin of 18 ps too costly
     - not judged
     - not judged
     - not judged
     - none
     - 0 router markers
     - not reported
     - ``p19_spare_trial.rst``
   * - P21
     - ``fcb8c56``, clean clone, ``build/`` empty; views, record and ``make signoff`` at ``f58376a``
     - ``make gds`` in 1 h 33.0 min, ``make views``, ``signoff run --record``, then ``make signoff``: SIGNOFF PASS, the project's checks pass; ``signoff run --release``: SIGNOFF PASS
     - +12.7 (sign-off)
     - 0 (sign-off)
     - +23.1 SS, +18.6 TT, +10.8 FF (sign-off)
     - none
     - 0 router markers, 0 judged DRC markers
     - 11,683
     - ``p21_release_1_1.rst``
   * - P22
     - ``5a2f1ed``, clean clone, ``build/`` empty; ``make signoff`` at ``6049a92``, brought to ``fe47aa3`` before the ECO's sign-off
     - ``make gds`` in 1 h 35.4 min (1.1 byte for byte as P21), ``make views``, then ``make signoff``: the ECO of release 1.2 and both sign-offs: SIGNOFF PASS for 1.1 (30 checks) and for the ECO (31 checks), every project check passing
     - +12.7 (sign-off, both releases)
     - 0 (sign-off)
     - +23.1 SS, +18.6 TT, +10.8 FF (sign-off, both releases)
     - none
     - 0 router markers; ECO: 0 rule violations at its nets after 3 rounds
     - 11,683
     - ``p22_release_1_2.rst``
   * - P23
     - ``fe47aa3`` and ``876466b``, clean clones, ``build/`` empty
     - release 1.2 rebuilt to its ECO's final database and its sign-off power (60.731 mW), release 1.0.1 to ``make layout-check``; the power breakdown and the skew trace
     - not judged
     - not judged
     - not judged
     - none
     - not judged
     - not judged
     - ``p23_power_breakdown.rst``
   * - P24
     - ``4dabeca`` with the SRAM gates, the tree stage of ``ee63d98`` without its trunk step and the kit's hold buffers
     - ``make gds``, then ``signoff run --only power,slack,clocks`` and the layout check
     - +10.2 (sign-off)
     - 0 (sign-off)
     - +27.6 SS, +17.6 TT, +9.0 FF (sign-off)
     - none
     - 0 router markers
     - not judged
     - ``p24_power_trial.rst``
   * - P25
     - ``2677f25`` with the register gating of ``5dfa283`` and the recovery stage of ``3255ea2``
     - ``make gds`` (the recovery stage run twice, the first stopped), then ``signoff run --only power,slack,size`` and the layout check
     - +9.5 (sign-off)
     - 0 (sign-off)
     - +19.7 SS, +10.3 TT, +4.8 FF (sign-off)
     - none
     - 0 router markers
     - not judged
     - ``p25_power_trial.rst``
   * - P26
     - clean clone of ``cc58e1d``, brought to ``9ebcdc0``, ``2a19c61`` and ``16c0256`` before the stages those change ran for the last time
     - ``make gds``, ``make views``, ``make signoff`` at ``8e373d7``, then ``signoff run`` at ``96ed416``: SIGNOFF OPEN
     - +9.5 (sign-off)
     - 0 (sign-off)
     - +23.3 SS, +20.3 TT, +11.8 FF (sign-off)
     - none
     - 0 router markers; the deck clean outside the stock rules
     - 11,564
     - ``p26_graphics_mend.rst``
   * - P27
     - clean clone of ``75eb558``, brought to ``34ee05e``, ``62369a7`` and ``fac70a7`` before the stages those change ran for the last time, then to ``7c1f046`` and ``1106c52`` (pending list, views) for sign-off
     - ``make signoff`` (the ECO hold stage run three times, the last in two sessions): SIGNOFF FAIL on ``rebuilt`` alone, since the clone's committed views were still P26's, every project check passing; then ``signoff run`` at ``1106c52`` with P27's views: SIGNOFF OPEN
     - +9.5 (sign-off)
     - 0 (sign-off)
     - +19.3 SS, +15.0 TT, +11.7 FF (sign-off)
     - none
     - 0 router markers; the deck clean outside the stock rules
     - 11,564
     - ``p27_spares_tree.rst``
   * - P28
     - clean clone of ``e8e4b64``, brought to ``151cfbd`` before the clock slew stage ran again
     - ``make signoff`` in two invocations (the first stopped in the clock slew stage with two nets without wires): SIGNOFF FAIL on ``rebuilt`` alone, since the clone's committed views were P27's; 29 checks passed
     - +7.7 (sign-off)
     - 0 (sign-off)
     - +17.1 SS, +19.3 TT, +11.6 FF (sign-off)
     - none
     - 0 router markers; the deck clean outside the stock rules
     - 11,576
     - ``p28_reader_mend.rst``
   * - P29
     - clean clone of ``da7293f`` (P28's views committed)
     - ``make signoff`` in one invocation, 4 h 16 min: SIGNOFF PASS (30 checks), every project check passing with three listed items open; layout equal to P28's
     - +7.7 (sign-off)
     - 0 (sign-off)
     - +17.1 SS, +19.3 TT, +11.6 FF (sign-off)
     - none
     - 0 router markers; the deck clean outside the stock rules
     - 11,576
     - ``p28_reader_mend.rst``
