=====================================
P1: trial placement, 48 curve entries
=====================================

The first run of the whole RTL through ORFS synthesis and the project's floorplan and placement
stages, at ``CURVE_ENTRIES = 48``, on commit ``c003480`` with the graphics path as it stood at 10:05
(before its multiplies were pipelined further). Eight threads, slow corner only.

Synthesis gave 79,575 cells and 10,610 um2 of standard cells, against the 48,000 cells of the plan's
estimate. A second synthesis of the same RTL at 40 entries gave 77,070 cells. The floorplan stage
derived the L from 53% utilization of cells and macros: a 237.4 x 169.6 um outline, a notch of
94.9 x 76.4 um and 32,123 um2 of core L.

After global placement, with placement parasitics and ideal clocks, every failing path was in the
graphics path's multiplies (``openroad`` on ``3_1_global_place.odb``, 442 endpoints below zero):

.. code-block:: text

     slack  endpoints  from -> to
    -214.0     39      u_gfx_path/gain_q -> u_gfx_path/u_gain
    -204.9     79      u_gfx_path/g_linear[2].u_interp -> u_gfx_path/u_matrix
    -158.0      9      u_gfx_path/matrix_q -> u_gfx_path/u_matrix
    -141.2    103      u_gfx_path/u_matrix -> u_gfx_path/u_matrix
     -32.7     26      u_gfx_path/u_gain -> u_gfx_path/u_gain

The worst path is a 20 x 8 partial product of the gain: about 150 ps of wire and buffering from the
local gain register to the multiplier, then 25 levels of logic. Timing repair brought it to -109.1 ps
(TNS -7,238 ps, 233 endpoints), with 88,745 cells, 57.0% of the L and 21.8% SLVT. Global routing
reported no overflowing tile.

Fix: the graphics path's depth is free, since only the queue fill after release and the reader's skip
margin depend on it. The matrix and the gain get further pipeline stages, with partial products kept
in carry-save form and the carry-propagate add in a stage of its own. The run also showed the scan
enable net unbuffered across every scan flop's ``SE`` pin (a slew of about 127 ns), which repair
skips because the input is under case analysis in ``func``.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - global placement
     - -214.0
     - -46,677
     - 442
   * - after timing repair
     - -109.1
     - -7,238
     - 233
