=======================================================
P25: every power fix in, and the tree's spread returning
=======================================================

The second full trial of release 1.3 took every power fix: the SRAM gates and the tree of run P24, the
trunk step, the register interface's gates (``5dfa283``) and the threshold-voltage recovery stage
with the ports' paths kept. It was built from a clean clone of ``2677f25`` with the register gating
applied, so it still had the kit's hold buffers and no fabric tree step. ``make gds`` ran at eight
threads. The recovery stage first ran with the floor rule of ``be3dbcf``: two input paths that started
at 9.x ps of hold at FF lost 0.13 ps to the clock's drift, and rounds 1 to 6 were undone whole. It was
stopped, and ``make gds`` ran again from that stage with the rule of ``3255ea2``. Sign-off ran
``power``, ``slack`` and ``size`` on the final database, and the layout check ran on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (P23)
     - P24
     - P25
     - Target
   * - power on the workload
     - 60.73 mW
     - 45.57 mW
     - 43.59 mW
     - at most 58.0 mW
   * - cells (``power_mw - macro_power_mw``)
     - 29.93 mW
     - 28.50 mW
     - 26.53 mW
     - at most 27.2 mW
   * - clock network (``clock_power_mw``)
     - 7.63 mW
     - 5.87 mW
     - 5.89 mW
     - at most 6.4 mW
   * - leakage (``leakage_power_mw``)
     - 0.94 mW
     - 0.94 mW
     - 0.688 mW
     - at most 0.80 mW
   * - SLVT share of the cells
     - 23.4%
     - 23.8%
     - 2.2%
     - report
   * - setup at SS, TT, FF (func)
     - +12.7, +141.0, +194.7 ps
     - +10.2, +129.8, +174.5 ps
     - +9.5, +140.4, +186.5 ps
     - met at SS
   * - hold at SS, TT, FF (both modes)
     - +23.1, +18.6, +10.8 ps
     - +27.6, +17.6, +9.0 ps
     - +19.7, +10.3, +4.8 ps
     - 10 ps
   * - core_clk skew at SS (layout check)
     - 76.8 ps
     - 59.4 ps
     - 80.3 ps
     - at most 64.5 ps
   * - core_clk mean arrival at SS, TT, FF
     - 342.1, 258.4, 211.1 ps
     - 344.8, 259.2, 210.7 ps
     - 354.1, 267.8, 219.4 ps
     - within 5 ps
   * - fabric_clk mean arrival at SS, TT, FF
     - 75.5, 54.5, 42.9 ps
     - 84.6, 60.6, 47.8 ps
     - 75.6, 54.4, 42.7 ps
     - within 5 ps
   * - hold buffers in the final layout
     - 2,591
     - 2,377
     - 2,450
     - at most 1,000

By class, the cells drew 3.89 mW in tree buffers, 1.16 mW in gate copies, 0.76 mW in RTL gates,
5.18 mW in register clock pins (5.56 in P24), 2.37 mW in register data and 11.84 mW in logic (13.31),
the drop from the slower flavours. The recovery stage took the cells' leakage at TT from 0.2547 to
0.0385 mW, with 1,157 cells on the ports' paths kept. So every power target is met on this layout.

What it showed
==============

- The core tree is not robust. Its spread at SS is 80.3 ps, all among registers below gates (315.7 to
  396.1 ps, every one with 10 clock cells): the earliest are bypass line registers behind one gate
  copy, the latest curve interpolation registers behind another. With up to 32 registers on a gated
  net, a gate's own delay now varies with its load, and the tree builder balances only the gates'
  clock pins. P24's placement happened to give 59.4 ps. The tree stage needs gates sized or split by
  load, not by count, so that every gate adds about the same delay.
- The mean arrival came out 12.0 ps late at SS. The tree stage's estimate was 347.0 ps after the trunk
  step; routing added 7 ps here where it took 6.7 ps off in P24. The trunk step rests on an estimate
  whose offset from the routed figure changes sign between runs, so it cannot hold 5 ps this way.
- The fabric clock kept 1.2's mean within 0.2 ps without the fabric step.
- Hold at FF fell to 4.8 ps, on a skid register into a line buffer's write data, as in P24: the ECO
  stage repairs hold on parasitics extracted before its own routes, and the reroute of those nets
  takes the margin away. Hold at TT is 10.3 ps.

Not checked
===========

Sign-off ran only ``power``, ``slack`` and ``size``. The views, DRC, LVS and the other checks were not
run on this trial.
