=====================================================
P12: the frozen RTL laid out with the rebuilt tree
=====================================================

The first layout of the frozen RTL (``c42888a``), with the flow of ``a8ab724``: gates copied by
location, the tree over the gates as sinks, chains in tree order, then ``cts_repair.tcl``, global
route, detailed route, the ECO stage, fill and the GDS, all at eight threads in ``build/``. Sign-off
ran twice on it, the second time with ``--record``. The project's checks ran by hand on the same
database, since ``make`` would have rebuilt the stages after the script changes that this run called
for.

Results
=======

.. code-block:: text

    cts_repair:   [INFO RSZ-0032] Inserted 1273 hold buffers.
    global route: [INFO RSZ-0032] Inserted 17 hold buffers.    global route: no overflow
    detail route: 0 router markers, 0 nets without wires      (24.8 min)
    eco:          [INFO RSZ-0032] Inserted 58 hold buffers.    eco: 0 router markers (27.7 min)

    FAIL  slack   setup/func/SS: -0.010447 ns, u_reg_bridge/reg_addr[3]$_DFFE_PP_/QN to
                  clock_gate_copy_75/ENA; 4 of 23520 endpoints miss, by 0.02319 ns in all
    FAIL  rtl     pending/registers: nothing fails under the pending row jialing_hoc:rtl:registers
    SIGNOFF FAIL jialing_hoc (not signed off): 26 passed; failed: rtl, slack

    FAIL SS core_clk_skew   110.7 ps, limit 88.9 ps        (make layout-check's script)
    PASS TT core_clk_skew    84.7 ps
    PASS FF core_clk_skew    71.0 ps
    PASS SS core_clk_insertion  late arrival 304.4, mean 354.6, max 415.0 ps
    SCAN PASS: 8 chains, 10840 stages, 1792 shift cycles
    check_liberty_views: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - P9 (RTL of ``53f84c6``)
     - P12
   * - hold buffers at the tree stage, global route, ECO
     - 9,150, 250, 394
     - 1,273, 17, 58
   * - placed cells, cell area
     - 85,779, 12,262 um2
     - 76,560, 11,417 um2
   * - core_clk skew at SS, TT, FF (extracted)
     - 104.4, 93.3, 88.4 ps
     - 110.7, 84.7, 71.0 ps
   * - core_clk insertion at SS, latest register
     - 496.6 ps
     - 415.0 ps
   * - setup at SS, hold at FF (sign-off)
     - +7.2 ps, +1.3 ps
     - -10.4 ps, +4.8 ps
   * - power on the workload
     - 66.0 mW
     - 60.2 mW
   * - register clock-pin slew at TT
     - 52.7 ps
     - 45.7 ps

Causes and fixes
================

Skew at SS. The two ends of the spread were single cases that the tree stage had also shown. The
earliest register (``gq_match``, 304.4 ps, 27 ps before the next) hung on an upper net of the ungated
tree, beside buffers, a level early. The latest group (eight matrix registers, 415.0 ps, 25 ps after
the next at 390.0) sits under ``clock_gate_copy_499``, whose leaf buffer the tree builder had put
120 um away, south of the notch; its clock pin saw 135.6 ps of slew. Without those ends the arrivals
spread 331.3 to 390.0 ps (0.1% to 99.9%). The tree stage now legalizes the tree and moves every sink
that is over 30 um from its leaf driver, or on an upper net, to the nearest leaf net (commit
``5c16d56``): at the tree stage the spread fell from 67.7 to 55.0 ps and no tree pin stayed over 60 ps.

Setup at SS. Four clock gate enables missed. ``repair_timing`` in the ECO stage read the worst path
(-4.8 ps at ``clock_gate_copy_75/ENA`` on its parasitics) but reported no setup violation, so it does
not repair the gates' enable checks; sign-off read -10.4 ps after the new routes. The ECO stage now
gives the logic cells of each enable path within 10 ps of failing their SLVT flavour, which keeps
their footprint. On P12's routed database and sign-off's parasitics, 20 swaps brought the enables
from -10.4 ps to over the next worst path, +1.5 ps on a curve file read path (commit ``e6388b6``).

The ``rtl`` check's register item passed: the pending row for the blend's registers covered nothing
and was removed.

Not checked
===========

The P12 chain list was overwritten in ``build/`` by a stage rerun, so the shift simulation ran with
the list rebuilt from the scripts of ``a8ab724`` on the same stitched database, in a scratch folder.
``make xcheck`` did not run on P12. Electrical slews pass with little room: the worst is a copied
gate's enable at 308 ps against 320 ps at SS.
