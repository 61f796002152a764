=================================================
P19: trial of the spare islands and the hold margin
=================================================

A trial clone of ``985a2ad`` (release 1.0.1) with the spare stage, the scan and floorplan checks that
leave spares off the chains, and the hold margins of 18 ps at the tree stage and 12 ps at global
route and in the ECO, as uncommitted changes. These are the flow of ``e7eca36`` and ``74064b0``; the
spare stage differed only in its comments. The clone stood at run P18's path, so it kept P18's
stages through global placement, whose inputs had not changed, and ran from the spare stage on at
eight threads. Sign-off then ran whole on its GDS, without views.

The spare stage put 34 islands, 66 units and 1,388 cells (167.5 um2) on the globally placed
database in 0.8 min. Placement, repair and scan stitching ran through unchanged, with 10,840 scan
flops on the chains as before.

The first tree stage failed in the next stage, scan ordering, on a clock gate copy with no clock
net. A probe run of the tree stage found that two gate copies had been put at the same point
(170.144, 14.211) before the tree was built, and the tree builder left one of them unconnected. The
spares had moved the registers a little, and two copies' load centres fell on one point. The tree
stage now moves a gate that would share a point one site east, and fails on any clock pin that
is left without a net (``384132a``). The second tree stage passed, with the spare flops on their
trees: 10,875 register clock pins on ``core_clk``, 97 on ``fabric_clk``.

.. code-block:: text

    spares: 34 islands, 66 units of 2.49 um2, 1388 cells, 167.5 um2 (1.55% of the logic at global placement)
    fabric_clk flops' centre (5.1, 127.6); island 27, 11.0 um from it, takes fabric_clk
    DBGDUP 170144,14211 clock_gate_copy_607 clock_gate_copy_656
    global route: no overflow, no guide above M7
    detailed route: 0 router markers, 0 nets without wires     (24.1 min)
    eco: 0 router markers, 0 nets without wires

Hold repair took far more buffers than before. The tree stage's margin of 18 ps inserted 8,005 hold
buffers, against 1,208 at 10 ps in run P18, while global route then inserted 76 and the ECO 54.
The same tree stage run by hand on the trial's ordered database with a margin of 12 ps inserted
2,018, and global route on its result found 232 endpoints under 12 ps. So the tree stage now takes
the later stages' 12 ps (``fcb8c56``), and the release run uses that.

Sign-off's whole run on the trial's layout passed 28 checks and failed two: ``rebuilt``, since no
views were written, and ``record``, on the cell area (12,085 um2 against 11,415 recorded). The
spare check (``make spare-check``, run by hand on the same database) passed, with every class within
28.6 um of every cell outside the SRAM channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P18 (release 1.0.1)
     - Trial P19 (sign-off)
   * - setup at SS, TT, FF (func)
     - +15.5, +128.1, +174.0 ps
     - +12.6, +141.6, +206.1 ps
   * - hold at SS, TT, FF (func and shift)
     - +23.4, +13.2, +5.1 ps
     - +22.2, +19.8, +11.5 ps
   * - hold buffers at the tree stage, global route, ECO
     - 1,208, 17, 88
     - 8,005, 76, 54
   * - cells and cell area (taps and fill left out)
     - 76,535, 11,415 um2
     - 84,765, 12,085 um2
   * - power on the workload
     - 60.2 mW
     - 60.9 mW

The trial's layout is not the release's, since its tree stage repaired hold with 18 ps.

Run P20, a clean clone of ``5607f90`` (the trial's flow, committed) with ``build/`` empty, repeated
the trial's databases byte for byte through detailed routing (0 router markers). It was stopped by
hand in the ECO stage once the trial's hold buffer counts were known, and run P21 started from a
clean clone of ``fcb8c56`` instead.
