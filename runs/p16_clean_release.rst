=============================================================
P16: make signoff from a clean checkout, and the release run
=============================================================

A clean clone of commit ``a7bd15c`` with ``build/`` linked to an empty folder, then ``make signoff``
at eight threads: the flow from synthesis of the frozen RTL (``c42888a``) to the GDS and the views,
``signoff run signoff/jialing_hoc.toml -j 8`` against the record of run P15, then the project's
checks. The clone was then brought to ``37ecba3``, whose changes after ``a7bd15c`` touch no input of
a flow stage, and ``signoff run signoff/jialing_hoc.toml --release -j 8`` ran on the same build.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (the stages' own times, summed)
   * - synthesis to placement (global placement 14.0 min)
     - 21.7 min
   * - scan stitch, clock trees, scan order, repair, global route
     - 11.8 min
   * - detailed route
     - 25.1 min
   * - extraction, ECO (27.7 min), extraction, threshold-voltage ECO (1.8 min), fill, GDS, final extraction
     - 33.0 min
   * - views
     - 3.7 min
   * - to the GDS and views, in all
     - 1 h 35.5 min (03:32:25 to 05:07:59)
   * - sign-off
     - 18.2 min
   * - scan shift simulation, reset check, layout check, Liberty check, curve file report
     - 7.9 min
   * - ``make signoff``, in all
     - 2 h 1.6 min
   * - ``signoff run --release``
     - 16.5 min

.. code-block:: text

    eco:     [INFO RSZ-0032] Inserted 88 hold buffers.   eco: 0 router markers, 0 nets without wires
    eco_vt:  setup round 1: 22 cells made SLVT   eco_vt: 22 cells made SLVT, 0 swaps undone for hold
             slow setup: worst slack 15.5 ps

    PASS  slack        36 of 36 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS jialing_hoc: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN PASS: 8 chains, 10840 stages, 1792 shift cycles
    XCHECK PASS: 6 control outputs known from cycle 3 of their clock to 400 cycles after reset
    check_layout: PASS
    check_liberty_views: PASS
    signoff: sign-off and the project's checks passed

    release: SIGNOFF PASS jialing_hoc: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of sign-off equalled run P15's, except the RTL simulation's time (5.1 s and 7.0 s). The
final DEF and netlist, the LEF and the three Liberty views were the same files byte for byte as P15's,
and the layout check and curve file reports were the same but for their headers. The committed views
equalled the rebuilt ones (sign-off ``rebuilt``, 7 of 7). Hold buffers: 1,208 at the tree stage, 17
at global route and 88 in the ECO; 1,422 cells added with the trees.

The clone was then brought to ``fe5db1a``, which changes only the README, the documents, the run
records and the picture; ``make views`` kept all 29 stages, and ``signoff run --release -j 8`` again
gave SIGNOFF PASS with 30 checks passed (about 16 minutes).

Not done: the layout was not timed inside the SoC's top level; the DRC deck ran on sign-off's sample
of windows (see the README).
