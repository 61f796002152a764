================================
P3: placement with a repaired scan enable
================================

The RTL of P2 with the flow of commit ``9bb0f45``, in which the repair stage buffers every switching
input, ``scan_mode`` and ``scan_en`` too, and repairs the scan enable net with its case analysis
lifted, since the ``func`` case analysis holds it at 0 and the repair leaves constant nets alone. The
fan-out of ``scan_en`` to every scan flop and clock gate is timed in ``shift``.

.. code-block:: text

    core_clk     WNS     10.0 ps  TNS        0.0 ps      0 failing endpoints  worst from u_core_reset_sync/stage2_q$_DFF_P_/QN to s_gfx_tready
    fabric_clk   WNS    827.2 ps  TNS        0.0 ps      0 failing endpoints  worst from ahb_hready to u_ahb_slave/state[1]$_DFF_P_/D
    electrical   0 slew, capacitance and fanout violations at pins
    cells        77152, 11005.7 um2 (taps and buffers included), macros 6320.2 um2
    utilization  55.3% of the 31307.0 um2 L
    Vt mix       LVT 21674, RVT 37561, SLVT 17917 (23.2% SLVT)
    congestion   no overflowing tile in global routing

The scan enable now meets the slew limit at every pin, but the repair built it as chains of up to about
25 buffers, which is no planned tree. Its hold in ``shift`` is not repaired yet. Global placement took
18.5 minutes of the run and the other stages about 10. The busiest layer in global routing is M2 at
48% of its capacity.
