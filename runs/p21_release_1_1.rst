====================================
P21: make signoff for release 1.1
====================================

A clean clone of commit ``fcb8c56`` with ``build/`` linked to an empty folder. ``make gds`` built the
frozen RTL to the GDS at eight threads, with the spare islands and the 12 ps hold margin, and the
clone was then brought to ``4a586ad`` (run records, the README's command table and the curve file
report's fix; no stage reads them) before ``make views``. The views were committed from this build
(``c207a36``), and ``signoff run --record`` on it gave SIGNOFF PASS with ``record`` not applicable
while it wrote ``runs/signoff.csv`` (``f58376a``). The clone was brought to ``f58376a``, and ``make
signoff`` on the same build kept all stages, ran sign-off and then the project's checks. ``signoff run
--release`` ran on the same build, and again at ``034350d`` (the README and run records of the
release): SIGNOFF PASS both times, 30 checks. ``.ci/run`` with an empty environment on a clean clone
of ``f58376a`` passed in 28.1 min.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - synthesis to global route (global placement 14.5 min, spares 0.7 min)
     - 35.8 min of stage time
   * - detailed route
     - 24.9 min
   * - extraction, ECO (27.8 min), extraction, threshold-voltage ECO, fill, GDS
     - 32.3 min
   * - ``make gds``, wall clock
     - 1 h 33.0 min (16:40:43 to 18:13:45)
   * - views: LEF and netlists, six Liberty views, two SDC views, the spare map
     - 14.3 min
   * - ``signoff run --record``
     - 15.9 min
   * - ``make signoff``: sign-off, then scan shift, reset check, layout check, spare check, Liberty check, views check, curve file and exception reports
     - 33.0 min (sign-off about 17 min of it)
   * - ``signoff run --release``
     - 16.2 min, beside the project's checks

.. code-block:: text

    spares: 34 islands, 66 units of 2.49 um2, 1388 cells, 167.5 um2 (1.55% of the logic at global placement)
    cts_repair:  [INFO RSZ-0032] Inserted 2018 hold buffers.
    global_route: [INFO RSZ-0032] Inserted 264 hold buffers.   global route: no overflow, no guide above M7
    detail_route: detailed route: 0 router markers, 0 nets without wires
    eco:          [INFO RSZ-0032] Inserted 309 hold buffers.   eco: 0 router markers, 0 nets without wires
    eco_vt:       eco_vt: 18 cells made SLVT, 0 swaps undone for hold

.. code-block:: text

    make signoff (sign-off, then the project's checks):
    PASS  rebuilt      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed
    figures: ... cell_area_um2=11683 power_mw=60.731 setup_slack_ns=0.012687 hold_slack_ns=0.010771
             timed_endpoints=59271 exceptions=17 excepted_endpoints=322
    SIGNOFF PASS jialing_hoc: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN PASS: 8 chains, 10840 stages, 1792 shift cycles
    XCHECK PASS: 6 control outputs known from cycle 3 of their clock to 400 cycles after reset
    check_layout: PASS
    SPARES PASS
    check_liberty_views: PASS
    CHECK_VIEWS_TOP: PASS
    CHECK_VIEWS_SDC: PASS
    mode func: 81 endpoints under a path exception of 23604 timed
    mode shift: 80 endpoints under a path exception of 35667 timed
    signoff: sign-off and the project's checks passed

    signoff run --release:
    SIGNOFF PASS jialing_hoc: 30 passed; not applicable: frozen, antenna, levels, faults

The spare check on the final layout, by class, largest distance from any cell outside the SRAM
channels to the nearest spare (limit 30 um), and over all cells:

.. code-block:: text

    inv    26.6 um, over all cells 75.3 um     buf    26.6, 75.3     nand2  26.8, 76.6
    nor2   26.8, 75.8                        and2   27.2, 76.4     or2    28.6, 78.5
    xor2   27.2, 76.2                        xnor2  27.9, 76.2     aoi21  28.4, 75.7
    oai21  27.7, 75.6                        ao22   27.5, 76.3     aoi22  27.0, 77.1
    flop   27.2, 77.2                        tielo  27.0, 79.4     tiehi  28.3, 78.4
    SPARES PASS: 1388 spare cells in 34 islands, 167.52 um2, 1.43% of the 11683.11 um2 of 79228 cells

The bad inputs of the new checks failed on this build as they must: ``make spare-check-broken``
(``FAIL`` lines for a resized, a missing, an untied, a connected, a wrongly clocked spare and an
island without NAND2) and ``make scan-sim-spare-on-chain`` (``scan_shift_sim: 1 spare flops on a
chain, the first spare_i00_flop_1``).

Hold at sign-off kept at least 10 ps at every corner in both modes, by the repair's margin of 12 ps.
The worst hold path at FF (+10.8 ps) ends on a data input of the statistics SRAM, whose view is
typical only. Setup at SS is +12.7 ps, 2.8 ps less than in release 1.0.1, on a path of the graphics
interpolator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P18 (release 1.0.1)
     - Run P21 (release 1.1)
   * - cells placed, cell area
     - 76,535, 11,415 um2
     - 79,228, 11,683 um2
   * - spare cells
     - none
     - 1,388 in 34 islands, 167.5 um2
   * - utilization at the floorplan, routed
     - 52.8%, 56.6%
     - 52.8%, 57.5%
   * - setup at SS, TT, FF (func)
     - +15.5, +128.1, +174.0 ps
     - +12.7, +141.0, +205.8 ps
   * - hold at SS, TT, FF (func and shift)
     - +23.4, +13.2, +5.1 ps
     - +23.1, +18.6, +10.8 ps
   * - hold buffers inserted at the tree stage, global route, ECO; in the final layout
     - 1,208, 17, 88; 656
     - 2,018, 264, 309; 1,714
   * - core_clk skew at SS, TT, FF
     - 64.5, 46.7, 38.9 ps
     - 76.8, 60.7, 52.9 ps
   * - core_clk insertion at SS, latest and mean
     - 376.8, 344.6 ps
     - 376.7, 342.1 ps
   * - power on the workload
     - 60.2 mW
     - 60.7 mW
   * - SLVT share
     - 24.2%
     - 23.4%
   * - curve file area, read slack
     - 2075.4 um2, +15.8 ps
     - 2080.9 um2, +25.4 ps
