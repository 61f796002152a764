=============================================
P8: ECO on extracted parasitics, second sign-off
=============================================

``make gds`` with the ECO stage of commit ``5578587`` (hold margin 3 ps) on the routed database of P7,
then ``signoff run signoff/jialing_hoc.toml -j 10`` with the configuration of ``99d2b2c``, while a
clean-clone CI run shared the machine.

ECO
===

``extract.tcl`` writes a SPEF in a session of its own, and ``eco.tcl`` reads it for both corners. Its
timing before repair equalled sign-off's to the tenth of a picosecond:

.. code-block:: text

    slow setup: worst slack -4.9 ps, u_stats/luma2[14]$_DFF_P_/QN to u_stats/open_sum[31]$_SDFF_PP0_/D
    slow hold: worst slack -3.0 ps    fast hold: worst slack -11.4 ps
    max slew: clock_gate_copy_9/ENA 345.70 ps (limit 320)
    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 258 hold buffers.
    eco: 589 cells added, moved or resized, 1013 nets changed

The first try removed only the wires of the 1,013 changed nets, and the router stopped at 90% of its
first pass:

.. code-block:: text

    [ERROR DRT-1231] Pin u_gfx_path/g_linear\[0\].u_interp/base_term_q\[20\]$_SDFF_PN0_/SE does not have access point

That pin's net had not been touched. The stage now removes every signal wire and routes all nets
again on the guides: 22 minutes 52 seconds at eight threads, 0 router markers, 941,589 vias.

Sign-off
========

.. code-block:: text

    FAIL  slack        hold/func/FF: -5e-06 ns, u_curve_file/g_slice[22].g_entry[20].bit_q$_DFF_P_/QN to
                       u_curve_file/g_slice[17].g_entry[16].bit_q$_DFF_P_/SI; 1 of 22554 endpoints miss (the same in shift)
    FAIL  rtl          43 of 10961 registers' next states differ from the RTL (as in P7)
    PASS  every other check: electrical (13 of 13), sdc (21 of 21), clocks, routing, drc, lvs, ir,
          power, gatesim, equiv, crossings, structure, bench, coverage, mutants, placement, record
    figures: setup_slack_func_SS_ns=0.004689 hold_slack_func_SS_ns=0.009328 hold_slack_func_FF_ns=-5e-06
             placed_cells=85643 cell_area_um2=12253 power_mw=65.98 ir_drop_pct=1.3 clock_skew_ns=0.0999
             clock_slew_ps=53.5 drc_violations=0 router_violations=0
    SIGNOFF FAIL jialing_hoc (not signed off): 27 passed; failed: rtl, slack

The project's own checks on this layout (``make layout-check``, ``make xcheck``):

.. code-block:: text

    INFO area utilization            59.3% of the 31307.0 um2 L (85643 cells 12252.6 um2, macros 6320.2 um2)
    PASS area vt_mix                 SLVT 21.0% (17954), LVT 23.8% (20386), RVT 55.2% (47303) of 85643 cells
    PASS SS   core_clk_insertion     late arrival 392.0, mean 421.1, max 498.7 ps, limit 500.0 ps
    FAIL SS   core_clk_skew          106.6 ps, limit 88.9 ps (10% of 889 ps)
    FAIL TT   core_clk_skew          95.6 ps      FAIL FF   core_clk_skew   90.6 ps
    INFO SS   core_clk_slew          buffers: 2571 pins, worst 275.1 ps at clock_split_372/A
    INFO SS   core_clk_slew          registers: 10747 pins, worst 56.9 ps
    XCHECK PASS: 6 control outputs known from cycle 3 of their clock to 400 cycles after reset

The latest registers are the curve file's shadow entries. Each shadow gate clocks one entry in all 24
slices, which run along both legs of the hub, and the net from the gate to its subtree's buffers is
about 120 um long. The placement estimate in the clock tree stage sees it as fast, and the stage
splits only nets that buffers drive. A trial that copied gates too (on the P7 placement, not kept)
split 114 nets in its fourth pass and added 1,243 delay buffers without settling.

The hold miss of 0.005 ps follows from the 3 ps margin, since the estimate of the new buffers' wires
is not the extraction. The margin is now 5 ps (run P9).
