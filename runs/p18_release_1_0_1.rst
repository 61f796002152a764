========================================================
P18: make signoff for release 1.0.1, and its release run
========================================================

A clean clone of commit ``876466b`` with ``build/`` linked to an empty folder, then ``make signoff`` at
eight threads. Forty minutes in, during detailed routing, the run was stopped by mistake (a ``pkill``
meant for run P17 matched this run's ``make``). The routing process was stopped too, and ``make
signoff`` was started again in the same clone, which kept the thirteen finished stages and routed again
from the start. During the ECO stage the clone was brought to ``1b28c31``, which changes only the view
stage that writes the SDC views (the sorted derate lines, see run P17). No stage that had run reads that
file, and the view stages ran after it. ``signoff run --release`` then ran on the same build at
``1b28c31``.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - synthesis to global route (global placement 14.0 min)
     - 36.4 min of stage time
   * - detailed route, again after the stop
     - 27.1 min
   * - extraction, ECO (28.9 min), extraction, threshold-voltage ECO, fill, GDS, final extraction
     - 34.8 min
   * - views: LEF and netlists, six Liberty views, two SDC views (4.5 and 4.8 min), one after another
     - 15.6 min
   * - to the GDS and views, wall clock with the stop
     - 1 h 57.7 min (10:56:06 to 12:53:46)
   * - sign-off
     - 17.4 min
   * - scan shift, reset check, layout check, Liberty check, views check, curve file and exception reports
     - 17.6 min
   * - ``make signoff`` in all, wall clock with the stop
     - 2 h 32.7 min

.. code-block:: text

    eco:     [INFO RSZ-0032] Inserted 88 hold buffers.   eco: 0 router markers, 0 nets without wires
    eco_vt:  eco_vt: 22 cells made SLVT, 0 swaps undone for hold

    PASS  rebuilt      10 of 10 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed
    figures: ... setup_slack_ns=0.015525 hold_slack_ns=0.005066 timed_endpoints=59271 exceptions=17
             excepted_endpoints=322 max_delays_ns=13.389
    SIGNOFF PASS jialing_hoc: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN PASS: 8 chains, 10840 stages, 1792 shift cycles
    XCHECK PASS: 6 control outputs known from cycle 3 of their clock to 400 cycles after reset
    check_layout: PASS
    check_liberty_views: PASS
    CHECK_VIEWS_TOP: PASS
    CHECK_VIEWS_SDC: PASS
    mode func: 81 endpoints under a path exception of 23604 timed
    mode shift: 80 endpoints under a path exception of 35667 timed
    signoff: sign-off and the project's checks passed

The layout is release 1.0's. The stage databases through the threshold-voltage ECO and the final DEF
and netlist are the same files byte for byte as run P16's, and so are the LEF and the late Liberty
views. The committed views equalled the rebuilt ones, now ten files with the early Liberty views
(sign-off ``rebuilt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P16 (release 1.0)
     - Run P18
   * - setup at SS, TT, FF (func)
     - +15.5, +128.1, +174.0 ps
     - the same
   * - hold at SS, TT, FF (func and shift)
     - +23.4, +13.2, +5.1 ps
     - the same
   * - shift setup at SS
     - +5.08 ns
     - the same
   * - exceptions, endpoints under one (sign-off's count)
     - 17, 24,450
     - 17, 322
   * - committed views equal to the rebuilt ones
     - 7 of 7
     - 10 of 10
   * - cell area, power, IR drop
     - 11,415 um2, 60.2 mW, 1.29%
     - the same
   * - core_clk skew at SS, TT, FF
     - 64.5, 46.7, 38.9 ps
     - the same

The count of endpoints under an exception moved because the ``shift`` constraints changed: the scan
enable is given against the core domain's reference only, and the crossing bounds name their registers. ``runs/signoff.csv``
took the new count from ``signoff run --only exceptions,record --record`` on run P16's build before
this run, and the ``record`` check then passed here.

The release run, ``signoff run signoff/jialing_hoc.toml --release -j 8`` on this build at ``1b28c31``:
SIGNOFF PASS, 30 checks passed, frozen, antenna, levels and faults not applicable (16.4 min). The same
at ``6365ce9``, which adds the README and the run records of the release, on the same build: SIGNOFF
PASS, 30 checks passed (19.2 min, beside a CI run).

Not done: the block was not timed inside the SoC's top level, and the DRC deck ran on sign-off's sample
of windows (see the README).
