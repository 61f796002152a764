=================================
P4: scan chains on the placement
=================================

``make scan-sim`` on the placed database of P3 (commit ``11df819``): ``flow/scripts/scan_stitch.tcl``
finds each flop's clock domain by tracing its clock pin back to a port, puts the 93 ``fabric_clk`` flops
on chain 0 and cuts the 10,747 ``core_clk`` flops into seven bands of equal count from south to north,
ordered as a serpentine so each chain starts and ends on the west edge. It keeps the six synchronizer
first stages off the chain ends, replaces the ``scan_out`` tie cells, and replaces the repair's chains
of large buffers on ``scan_en`` with a tree of 506 ``BUFx4f`` built by location.

.. code-block:: text

    chain  domain    flops    wire_um  last stage
    0      fabric       93        217  u_ahb_slave/req_wdata[21]$_DFFE_PP_
    1      core       1536       3499  u_stats/second_sum[27]$_DFF_P_
    ...
    7      core       1535       2574  u_gfx_path/u_writer/skid_q[1][1]$_DFFE_PP_
    worst slew at flop SE    162.6 ps
    worst slew at flop SI    269.7 ps
    worst slew at gate SE    166.9 ps

The shift simulation (``scripts/scan_shift_sim.py``, Verilator with cell models made from the kit's
Liberty and the project's clock gate and SRAM models) shifts 1,792 cycles through every chain and
checks the length and the inversion count at each ``scan_out``, and every stage's value over the last
16 edges:

.. code-block:: text

    chain 0: 93 stages, 93 inversions, as listed
    ...
    SCAN PASS: 8 chains, 10840 stages, 1792 shift cycles

On two deliberately broken copies of the database it failed: one SI reconnected two stages back in
chain 3 (``ERROR chain 3: scan_out follows scan_in after 1534 edges with even inversion``, then
``SCAN FAIL``), and two adjacent stages of chain 5 swapped, which the port check alone passes and the
stage check caught (``SCAN FAIL``). The script that made the broken copies was not kept in the
repository.

Timing at the slow corner with placement parasitics and ideal clocks, on the stitched database: ``func``
WNS +9.09 ps, TNS 0, hold +9.22 ps; ``shift`` WNS +5,216.55 ps, TNS 0. Before stitching, ``shift``
failed by 68.7 ns on the unbuffered enable. The worst ``shift`` hold path runs from ``scan_in[2]`` to
the first SI of its chain, and each QN drives the next SI directly, so hold after the clock tree must
be repaired under the ``shift`` constraints.

The stage's own summary prints ``0 of 0 pins`` for its count of SE and SI pins over the limit, so that
count does not read the pins it should; the worst slews above come from the timer. The stitch is a
stage after placement and is not part of ``make ci`` yet.
