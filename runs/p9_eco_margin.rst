=======================================
P9: ECO with a 5 ps hold margin, sign-off OPEN
=======================================

``make gds`` with the ECO stage of commit ``d817997`` (hold margin 5 ps; RTL ``53f84c6``, flow as in
P8), then ``signoff run signoff/jialing_hoc.toml -j 12 --record`` with the configuration of
``99d2b2c``. Only the ECO and the stages after it ran again.

.. code-block:: text

    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 394 hold buffers.
    eco: 882 cells added, moved or resized, 1496 nets changed
    eco: 85073 signal wires removed
    [INFO DRT-0267] cpu time = 02:34:34, elapsed time = 00:21:14, peak = 17616 MB
    eco: 0 router markers, 0 nets without wires

Sign-off took 12 minutes 58 seconds:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  lock, size, placement, structure, grid, design, bench (16 of 16), equiv, coverage, crossings,
          mutants, lvs, parasitics, electrical (13 of 13), corners, macros, power, gatesim (24 of 24),
          ir, drc, constrained, clocks, sdc, exceptions, routing, goals
    OPEN  rtl          43 of 10961 registers' next states differ from the RTL (on the pending list)
    figures: setup_slack_ns=0.007224 hold_slack_ns=0.001298 placed_cells=85779 cell_area_um2=12262
             wire_length_um=571652 vias=942484 power_mw=65.99 (clock 13.02, leakage 0.95)
             ir_drop_pct=1.3 (9.1 mV) clock_latency_ns=0.392 clock_skew_ns=0.0977 port_skew_ns=0.0717
             clock_slew_ps=52.7 drc_violations=0 drc_stock_markers=40510 router_violations=0
    SIGNOFF OPEN jialing_hoc (not signed off): 27 passed; open: rtl

Slack by mode and corner (ns): func setup +0.0072 at SS, +0.200 at FF; hold +0.0087 at SS, +0.0056 at
TT, +0.0013 at FF; shift setup +5.14 at SS, hold as in func.

The project's own checks on this layout:

.. code-block:: text

    INFO area utilization            59.4% of the 31307.0 um2 L (85779 cells 12262.5 um2, macros 6320.2 um2)
    PASS area notch_empty            0 instances in the notch or its 1.08 um margin
    PASS area vt_mix                 SLVT 20.9% (17954), LVT 23.8% (20386), RVT 55.3% (47439) of 85779 cells, SLVT limit 35%
    PASS SS   core_clk_insertion     late arrival 392.2, mean 421.0, max 496.6 ps, limit 500.0 ps
    FAIL SS   core_clk_skew          104.4 ps, limit 88.9 ps (10% of 889 ps)
    FAIL TT   core_clk_skew          93.3 ps
    PASS FF   core_clk_skew          88.4 ps
    PASS SS   fabric_clk_skew        4.0 ps, insertion 82.9 ps
    INFO SS   core_clk_slew          registers: worst 55.9 ps; buffers: worst 269.3 ps at clock_split_372/A; 207 of 13587 tree pins over 60 ps
    check_layout: FAIL (2)
    SCAN PASS: 8 chains, 10840 stages, 1792 shift cycles        (make scan-sim-final, 2 minutes)
    XCHECK PASS: 6 control outputs known from cycle 3 of their clock to 400 cycles after reset

Each of the project's checks has been seen to fail on a bad input: ``scripts/xcheck.sh --inject``
(the ``irq`` flop forced to X for a cycle) prints ``XCHECK FAIL``; the layout check failed ten items on
a copy of a database with a cell moved into the notch and its limits tightened, and refused a limit
loosened by the environment; the shift simulation failed on two broken chains in P4. The layout
check's skew item also fails on this layout, and stands in ``signoff/pending``.

The ``rtl`` miss, read in the synthesized netlist after this run: the blend keeps ``sum_q`` and
``carry_q`` as unpacked arrays of one 28-bit word a component, and synthesis names their flops as one
flattened vector. The netlist has ``carry_q[0][k]`` for k from 4 to 80 and ``sum_q[0][k]`` for k up to
82, and no ``carry_q[1]`` or ``carry_q[2]``; the flop called ``carry_q[0][10]`` takes
``save_carry[67]``. The check pairs registers by name, so it likely compares the RTL's bit 10 of
component 0 with another bit. This is read from the netlist, not yet shown by a run. Packed arrays in ``hoc_blend`` would give both sides the same names.
