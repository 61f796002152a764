===============================================
P7: first full pass and the first whole sign-off
===============================================

``make gds`` at eight threads, then ``signoff run signoff/jialing_hoc.toml -j 12 --record``, with the
flow of commit ``4948fe6`` and the sign-off configuration of ``78f885b`` (RTL of ``53f84c6``). The
statistics SRAM stands upright (P6). Placement gave +7.4 ps at SS with ideal clocks, and +2.6 ps once
the chains were stitched.

Clock trees
===========

The first tree on this placement had a register mean of 498 ps: splitting slow nets had reached the
trunk, and every split there was fed from the net above, until a split buffer at the hub hung on the
port net 150 um away (145 ps of wire). The trunk's nets are now left alone. Balanced to the register
mean, the groups then spread over 99 ps; the target now rises to within 30 ps of the latest group.

.. code-block:: text

    core_clk: 338 groups, register mean 380.0 ps, group means 323.0 to 461.9 ps
    balance round 1: 20 delay buffers dropped, 139 added, group means 373.6 to 444.9 ps
    target raised to 414.9 ps, 30 ps below the latest group
    balance round 2: 0 delay buffers dropped, 557 added, group means 408.2 to 444.9 ps
    [INFO RSZ-0046] Found 7290 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9150 hold buffers.
    core_clk: 10752 clock pins, late arrival 388.5 to 447.3 ps, mean 417.6 ps, worst slew 34.6 ps
    slow setup: worst slack 10.2 ps    slow hold: 12.7 ps    fast hold: 6.1 ps
    cells: 77607 before, 2594 added with the trees, 9154 by timing repair

Raising the target cut neither the hold buffers (8,860 at the register mean) nor the spread on
routed parasitics by much: nearly every flop-to-flop link of the chains needs a buffer at the fast
corner, and the curve file's shadow gates drive nets of 120 um that the placement estimate sees as
short.

Global and detailed route
=========================

.. code-block:: text

    before repair: slow setup -17.6 ps, fast hold -14.5 ps, tns -94.90
    [INFO RSZ-0094] Found 15 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 250 hold buffers.
    after repair: slow setup 5.9 ps, slow hold 18.9 ps, fast hold 5.0 ps, tns 0.00
    core_clk: 10752 clock pins, late arrival 395.6 to 490.8 ps, mean 431.9 ps, worst slew 55.8 ps
    global route: no overflow, no guide above M7     (717,034 um)
    detailed route: 0 router markers, 0 nets without wires
    [INFO DRT-0267] cpu time = 02:47:14, elapsed time = 00:23:11, peak = 13941 MB

Detailed routing took 26 minutes at eight threads, with 939,678 vias. The fill stage placed fillers of
all three threshold voltages in every gap, and the GDS was streamed from the DEF with the platform's
technology file; the SRAMs stay empty cells.

Sign-off
========

The whole run took 17 minutes 50 seconds at 12 threads.

.. code-block:: text

    PASS  placement, size, structure, design, grid, bench (16 of 16), equiv, coverage, mutants, lvs,
          macros, crossings, parasitics, corners, power, gatesim (24 of 24), routing, ir, drc, clocks,
          constrained, exceptions, goals, lock
    FAIL  electrical   slew/func/SS: 13 pins over; worst clock_gate_copy_9/ENA 0.3457 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.004914 ns, u_stats/luma2[14]$_DFF_P_/QN to u_stats/open_sum[31]$_SDFF_PP0_/D; 1 of 22560 endpoints
                       hold/func/FF: -0.011384 ns, u_gfx_path/u_matrix/g_row[1].sum_q[24]$_DFF_P_/QN to u_gfx_path/u_gain/g_component[2].sum_q[33]$_DFF_P_/SI; 143 of 22554 endpoints
                       hold/func/SS: -0.002984 ns (2 endpoints), hold/func/TT: -0.006848 ns (4), and the same in shift
    FAIL  sdc          input_delay/func, output_delay/func: no [[timing.port]] gives the scan ports' budgets in func
    FAIL  rtl          43 of 10961 registers' next states differ from the RTL: u_video_path.u_blend.carry_q[0][4..26] and quotient_q[0..19]
    figures: cell_area_um2=12233 wire_length_um=571270 power_mw=65.97 ir_drop_pct=1.3 clock_skew_ns=0.098
             clock_slew_ps=53.1 drc_violations=0 drc_stock_markers=40369 router_violations=0
    SIGNOFF FAIL jialing_hoc (not signed off): 24 passed; failed: rtl, slack, electrical, sdc

What followed:

- The slew misses are clock-gate enables and the bypass line's gate logic; the hold misses are mostly
  shift links whose launch and capture lie in different gated groups. Both go to an ECO stage on the
  routed database (``make eco``), which reads parasitics extracted from the wires in a session of its
  own, since extraction drops the router's patches.
- The scan ports' budgets in func are now stated in the sign-off configuration (the AHB-Lite budget
  for chain 0, the video budget for chains 1 to 7, as the constraints give them).
- The ``rtl`` misses are all in the blend of component 0 (its carry-save register and its quotient).
  ``equiv`` proves the final netlist equal to the synthesized one, and ``gatesim`` passes all twelve
  bench runs on both netlists from three random starts and from all ones. The cause is not found yet.
  The RTL's registers that synthesis dropped (the low bits of the graphics gain's and the matrix's
  carry-save sums, whose carries are constant zero) are noted by the check but are not the ones that
  differ.
- The shift simulation passed on this final layout, with the clock trees and hold buffers on the
  chains, once the simulation took the resized clock gates (``SCAN PASS: 8 chains, 10840 stages, 1792
  shift cycles``).
