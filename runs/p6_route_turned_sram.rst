======================================================
P6: trees on the stitched database, detailed route stops
======================================================

``make detail-route`` at eight threads, on the stitched database of P4 (floorplan and placement as in
P3), with the stages as they stood before the statistics SRAM was set upright. The clock tree stage
now takes the stitched database, splits tree nets whose slowest load is over 30 ps in the placement
estimate (38 ps in P5), repairs setup with a 10 ps margin, and lifts the scan enable for hold repair.
The global route stage repairs on its own parasitics before it writes the database.

Clock trees
===========

.. code-block:: text

    clock nets split in pass 1: 211  (passes 2 to 4: 99, 62, 17)
    balance round 2: 22 delay buffers dropped, 3 added, group means 393.8 to 473.4 ps
    slow setup: worst slack -69.5 ps, u_core_reset_sync/stage2_q$_DFF_P_/QN to u_regs/g_coefficient[6].u_matrix_gate/u_icg/ENA
    slow hold: worst slack -97.9 ps, s_video_tdata[35] to u_video_path/v0_data_q[35]$_DFF_P_/D
    [INFO RSZ-0046] Found 6603 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9227 hold buffers.
    core_clk: 10752 clock pins, late arrival 380.2 to 474.0 ps, mean 411.6 ps, worst slew 39.3 ps
    slow setup: worst slack 10.0 ps    fast hold: worst slack 6.0 ps
    cells: 77484 before, 2145 added with the trees, 9238 by timing repair

Hold repair now sees the shift paths, flop to flop along the chains, and 9,227 hold buffers (3.8% of
area) came with them, against 1,986 in P5. Most of the 6,603 endpoints were inside the 10 ps margin.
The register arrivals spread over 94 ps, against 49 ps in P5: gated groups of the graphics queue tags
and the encode interpolators stay 50 to 70 ps late, slow below their gates, and their delay buffers
are shared with groups that are not late.

Global route
============

.. code-block:: text

    before repair
    slow setup: worst slack -14.1 ps    fast hold: worst slack -8.9 ps    tns max -217.67
    [INFO RSZ-0094] Found 47 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 66 hold buffers.
    after repair
    slow setup: worst slack 5.4 ps, s_video_tvalid to u_frame_seq/next_y[11]$_SDFFE_PP0P_/D
    slow hold: worst slack 19.6 ps    fast hold: worst slack 5.0 ps    tns max 0.00
    core_clk: 10752 clock pins, late arrival 393.5 to 474.2 ps, mean 425.8 ps, worst slew 59.2 ps
    global route: no overflow, no guide above M7

No layer overflows (M2 46.7%, M3 33.9%, M4 27.9%, M5 9.5%, M6 19.0%, M7 1.9%; 714,363 um). Setup after
global routing went from -32 ps (P5) to +5.4 ps with the 10 ps margin at the tree and the repair on
global-route parasitics.

Detailed route
==============

.. code-block:: text

    [ERROR DRT-0073] No access point for u_stats_ram/u_macro/rd_out[0] (fakeram_256x64).

The router stopped in pin access, a minute in. The statistics SRAM was turned (R90) so that its pins
faced south, and its M4 pins, 24 nm squares on the macro's edge under the macro's M4 obstruction, then
lay across the M4 tracks: there is no planar way out, and no via to M5 fits. The same pin failed with the
macro moved by 0.576 and 5.4 um, and with the pins mirrored (MXR90), in a pin access run of four seconds
on the globally routed database. The line buffer SRAMs, upright, reach their pins along M4.

Fix: the statistics SRAM stands upright (MY) at the same place on the north edge, 25 um from the west
edge, with its pins facing east, and one macro grid joins all five SRAMs' M4 bars to the M5 straps. The
floorplan check now wants it upright with its clock pin on the east side. Placement and everything
after it run again.
