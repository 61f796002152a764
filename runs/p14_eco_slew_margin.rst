=====================================================
P14: the ECO stage with a slew margin, in P13's clone
=====================================================

Commit ``013052d`` pulled into the clone of run P13, then ``make signoff``. Every stage up to the
detailed route was kept, since its inputs had not changed, and the ECO stage, fill, GDS, views,
sign-off and the project's checks ran again.

.. code-block:: text

    eco:  [INFO RSZ-0034] Found 19 slew violations.   [INFO RSZ-0038] Inserted 24 buffers in 19 nets.
          [INFO RSZ-0032] Inserted 88 hold buffers.   clock gate enables, round 1: 0 cells made SLVT
          eco: 0 router markers, 0 nets without wires (29.6 min)

    PASS  electrical  13 of 13 items passed
    FAIL  slack       setup/func/SS: -0.006821 ns (at least 0), u_reg_bridge/reg_addr[8]$_DFFE_PP_/QN
                      to clock_gate_copy_141/ENA; 1 of 23520 endpoints miss
    PASS  rtl         7 of 7 items passed
    PASS  record      18 of 18 items passed
    SIGNOFF FAIL jialing_hoc (not signed off): 28 passed; failed: slack

    PASS SS core_clk_skew 64.5 ps   PASS TT 46.7 ps   PASS FF 38.9 ps   insertion 376.8 ps at SS
    SCAN PASS: 8 chains, 10840 stages, 1792 shift cycles
    XCHECK PASS: 6 control outputs known from cycle 3 of their clock to 400 cycles after reset
    curve file cells 12939, 2075.4 um2; read path slack 15.8 ps

The slew margin cleared the four enables of P13. The failing path now runs through ``load_slew8709``,
a buffer that this slew repair put on the enable net of ``clock_gate_copy_141``, and ``wire8708``
after it (100.9 ps with 19.5 fF). The ECO stage's enable swap, which runs after the repair on the
parasitics read before the new routes, found no enable path within its 10 ps margin, so none was
swapped, and sign-off read -6.8 ps on the new routes. The miss is listed in ``signoff/pending``.

Not done: a fix. The swap needs to see the enable nets as they will be routed (for instance, after
the incremental global route gives the new nets parasitics), or a wider margin; either needs the ECO
stage again, about an hour with sign-off. The layout check, the shift simulation, the reset check and
the curve file report ran by hand on this database before ``make signoff`` ran them in turn.
