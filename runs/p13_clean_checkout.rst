======================================================
P13: make signoff from a clean checkout, first attempt
======================================================

``make signoff`` on a fresh clone of commit ``6ee1c78`` with ``build/`` empty, at eight threads. It
built everything from synthesis: synthesis 3.2 min, global placement 13.9 min, the tree stage 1.8
min, the chain order 1.4 min, detailed route 25.7 min and the ECO stage about 28 min, and it had the
GDS and the views 1 h 32 min after the start. Sign-off then ran for 17 minutes. The run was stopped
after sign-off, before the project's checks, so that the fix below could run in the same clone.

.. code-block:: text

    sinks moved to a nearer leaf: 8, buffers left without loads: 0
    core_clk: 10747 register clock pins, late arrival 315.7 to 370.7 ps (spread 55.0, ...)
    cts_repair:   [INFO RSZ-0032] Inserted 1208 hold buffers.
    global route: [INFO RSZ-0032] Inserted 17 hold buffers.     global route: no overflow
    eco:          clock gate enables, round 1: 0 cells made SLVT
    eco:          0 router markers, 0 nets without wires

    FAIL  electrical  slew/func/SS: 4 pins over; worst clock_gate_copy_233/ENA 0.3285 ns (at most
                      0.32), clock_gate_copy_232/ENA 0.328 ns (at most 0.32)
    PASS  slack       36 of 36 items passed
    PASS  rtl         7 of 7 items passed
    PASS  record      18 of 18 items passed
    SIGNOFF FAIL jialing_hoc (not signed off): 28 passed; failed: electrical

The layout check's script, run by hand on the routed database before the ECO stage, gave a core_clk
skew of 64.4 ps at SS, 46.4 ps at TT and 38.6 ps at FF, and 377.8 ps of insertion at SS.

Timing closed at sign-off: setup +5.1 ps at SS, hold +4.9 ps at FF. The four slew misses are enables
of copied clock gates, whose nets reach every copy of a gate. The ECO stage had repaired slews on the
parasitics of the routes before it, where these were under the limit, and the new routes took them to
328 ps. ``repair_design`` in the ECO stage now keeps 10% to spare (commit ``013052d``), and run P14
repeats the flow from the ECO stage in the same clone.
