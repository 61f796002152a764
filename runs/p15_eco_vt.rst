=========================================================
P15: the threshold-voltage ECO stage, in P13's clone
=========================================================

Commit ``d4ac700`` checked out in the clone of runs P13 and P14, then ``make views`` and
``signoff run signoff/jialing_hoc.toml -j 8 --record``, then ``make scan-sim-final xcheck
layout-check liberty-check curve-file-report``. Every stage up to the ECO was kept, since its inputs
had not changed (P13 built them from an empty ``build/`` and P14 built the ECO). The new stages ran:
the ECO database's extraction (0.5 min) and the threshold-voltage ECO (1.7 min), then fill, GDS,
final extraction and the views (8 min from the start in all). Sign-off took 17 minutes and the
project's checks 7.

Cause and fix
=============

P14 missed setup by 6.8 ps at SS at ``clock_gate_copy_141/ENA``. The ECO stage's slew repair had put
buffers on that gate's enable net (``load_slew8709``, and ``wire8708`` after it), and the stage's own swap of enable-path cells to SLVT timed
them on the parasitics extracted before its new routes, which hold none of the new nets' wires; it read the
path above its 10 ps margin and swapped nothing. Read on P14's final database with the parasitics
extracted from it, the path was at -6.8 ps, as sign-off read it: the stage's reference, not its
margin, was wrong.

The new stage ``eco_vt`` (``flow/scripts/eco_vt.tcl``) runs after the ECO on parasitics extracted
from the ECO's own routes. Every logic cell on a path within 10 ps at the slow corner takes its SLVT
flavour. The kit's LEFs of the L, R and SL cells differ only in their implant layers (compared for
all 212 cells of each), so no pin or wire moves and
nothing is routed again. A swap on a hold path that falls under 3 ps at the fast corner, with the
scan enable free, would be undone.

.. code-block:: text

    eco_vt: before the swap, extracted after the ECO
    slow setup: worst slack -6.8 ps, u_reg_bridge/reg_addr[8]$_DFFE_PP_/QN to clock_gate_copy_141/ENA
    fast hold: worst slack 4.2 ps, s_gfx_tdata[94] to u_gfx_path/u_writer/skid_q[1][94]$_DFFE_PP_/D
    setup round 1: 22 cells made SLVT
    setup round 2: 0 cells made SLVT
    eco_vt: 22 cells made SLVT, 0 swaps undone for hold
    slow setup: worst slack 15.5 ps, u_gfx_path/g_linear[2].u_interp/base_term_q[1]$_SDFF_PP0_/QN to ...value_q[2]$_SDFF_PP1_/D
    fast hold: worst slack 4.2 ps

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jialing_hoc: 29 passed; not applicable: frozen, antenna, levels, faults, record

    SCAN PASS: 8 chains, 10840 stages, 1792 shift cycles
    XCHECK PASS: 6 control outputs known from cycle 3 of their clock to 400 cycles after reset
    check_layout: PASS   (core_clk skew 64.5 SS, 46.7 TT, 38.9 FF ps; insertion 376.8 ps at SS; SLVT 24.2%)
    check_liberty_views: PASS
    curve file cells 12939, 2075.4 um2; SLVT 12.5% of the area; read path slack 15.8 ps

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - P14
     - P15
   * - setup at SS, TT, FF (func)
     - -6.8, +128.1, +174.0 ps
     - +15.5, +128.1, +174.0 ps
   * - hold at SS, TT, FF (func and shift)
     - +23.4, +13.2, +5.1 ps
     - +23.4, +13.2, +5.1 ps
   * - cell area, power on the workload
     - 11,415 um2, 60.2 mW
     - 11,415 um2, 60.2 mW
   * - verdict
     - FAIL (slack)
     - PASS

The worst setup path at SS is now an ordinary register path in the linear interpolator. The swap
changed no cell's area; leakage at TT rose from 0.9424 to 0.9427 mW. The
committed views were equal to the rebuilt ones byte for byte (``cmp`` on each of the seven), so
they stay as committed. ``runs/signoff.csv`` was recorded from this run, since setup moved by 26 ps from
the record of P12, more than the check's 17.8 ps band.

Not done here: this run reused the stages of P13 and P14. The clean-checkout run of the same flow is
P16.
