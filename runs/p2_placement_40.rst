=========================================
P2: placement at 40 entries, pipelined gain
=========================================

The RTL of commit ``53f84c6``: ``CURVE_ENTRIES = 40``, the statistics rework, and the graphics path's
matrix and gain multiplies restructured into carry-save stages (the same number of stages, each at
most 15 cells deep). Same flow scripts and settings as P1, eight threads, slow corner only, from a
clean build folder (``make place-report``).

Synthesis gave 75,523 cells and 10,219 um2 of standard cells. The floorplan stage derived a
234.4 x 167.4 um outline, a 93.7 x 75.3 um notch and 31,307 um2 of core L (52.8% utilization of
cells and macros). 10,840 flops were swapped for scan flops.

Global placement now ends with positive slack (``worst slack max 27.32``, ``tns max 0.00``), and the
placed design after repair reads:

.. code-block:: text

    core_clk     WNS      9.8 ps  TNS        0.0 ps      0 failing endpoints  worst from u_core_reset_sync/stage2_q$_DFF_P_/QN to s_gfx_tready
    fabric_clk   WNS    827.2 ps  TNS        0.0 ps      0 failing endpoints  worst from ahb_hready to u_ahb_slave/state[1]$_DFF_P_/D
    path delay   WNS    649.0 ps  TNS        0.0 ps      0 failing endpoints  worst from u_ahb_slave/req_addr[10]$_DFFE_PP_/QN to u_reg_bridge/reg_addr[10]$_DFFE_PP_/D
    cells        76966, 10930.3 um2 (taps and buffers included), macros 6320.2 um2
    utilization  55.1% of the 31307.0 um2 L
    Vt mix       LVT 21675, RVT 37374, SLVT 17917 (23.3% SLVT)
    congestion   no overflowing tile in global routing

The worst ``core_clk`` path is now a port path: the synchronized core reset gates ``s_gfx_tready``,
which has a 444 ps output budget and 408 ps of arrival, most of it wire from the reset synchronizer
at the west edge to the graphics pins on the south edge. The matrix and gain paths that failed P1 by
up to 214 ps now pass. Timing is with ideal clocks, so it does not yet include the tree's skew.

The curve file (``scripts/curve_file_report.tcl`` on the placed database): 12,263 cells, 2,209 of
them sequential, 1,930.6 um2, and a worst read-path slack of +70.7 ps, from the ``PQ`` segment index
register of component 0 to an entry register of port 3.

Still open after this run: the scan enable net is unbuffered (every ``SE`` pin reports a slew of
about 144 ns against the 320 ps limit), because repair leaves a net whose input is under case
analysis alone. It must be buffered before the ``shift`` mode is timed. Hold is not judged before
the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - Placed WNS (ps)
     - TNS (ps)
     - SLVT
     - Utilization of the L
   * - P1, 48 entries
     - 79,575
     - -109.1
     - -7,238
     - 21.8%
     - 57.0%
   * - P2, 40 entries, carry-save multiplies
     - 75,523
     - +9.8
     - 0
     - 23.3%
     - 55.1%
