==============================
Jialing-HOC integration notes
==============================

``jialing_hoc`` is the HDR graphics overlay composer of the display path, delivered as one flat ASAP7
hard macro. It takes video from the adjacent pipeline on its west edge, graphics from the fetch engine
on its south edge and control over AHB-Lite on the west edge, and it gives the composed video to the
display encoder, whose hard macro sits in the notch of our L-shaped outline. The SoC has one instance.
This note is for placing and connecting that instance at the top level. Unless a figure names another
run, it comes from run P21, the layout of the frozen RTL (commit ``c42888a``) that ``make`` built
from a clean checkout for release 1.1. The views and their checks are those of release 1.1.

Placement
=========

The outline is a rectangle of 234.360 x 167.400 um (39,232 um2) with its northeast corner cut out for
the encoder. The notch is 93.744 x 75.330 um and spans (140.616, 92.070) to (234.360, 167.400) in the
block's coordinates, with the origin at the lower left corner. The outline is fixed at RTL freeze.

The block is placed in orientation R0 (N), with the notch at the northeast. The encoder is placed
first, and our instance goes around it so that the notch's west and south inner edges meet the
encoder's west and south sides, where the output pins face each other. The block was laid out and
checked in R0 only. In any other orientation the notch and the output order move, and the encoder must
be turned with them.

Inside the block nothing is placed or routed in the notch, and cells stay 1.08 um away from it. The LEF
abstract obstructs M1 to M7 over the L only and leaves the notch free. Note that its SIZE is still the
bounding rectangle, because the kit's technology LEF defines no OVERLAP layer. A top-level placer or
checker that reads the LEF therefore sees the encoder inside our box, and the overlap must be allowed
there.

Pins
====

Signal pins are 0.192 um deep and 0.024 um wide, on the routing tracks of their layer, and touch the
outline. There are 321 signal pins and two supply ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um)
     - Ports, in order
   * - west
     - M4
     - y from 165.420 down to 88.092, above the line buffer SRAMs
     - 87 AHB-Lite ports and ``irq`` (``ahb_hsel`` at the top, ``irq`` at 120.492), ``fabric_clk``
       (119.964), ``fabric_rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[0..7]``, ``scan_out[0..7]``,
       ``core_rst_n``, ``core_clk`` (108.972), then video in from ``s_video_tready`` (108.444) to
       ``s_video_tdata[35]`` at the bottom
   * - south
     - M5
     - x from 91.980 to 230.364, east of the line buffer
     - ``s_gfx_tdata[0..127]`` from west to east, then ``s_gfx_tvalid``, ``s_gfx_tuser``,
       ``s_gfx_tlast``, ``s_gfx_tready``
   * - notch, west inner edge
     - M4
     - x 140.520, y from 121.452 down to 94.092
     - output order 0 to 19 (see below)
   * - notch, south inner edge
     - M5
     - y 91.974, x from 142.620 to 169.980
     - output order 20 to 39

The output pins run down the notch's west edge to its inner corner and then east along its south edge,
at a pitch of 1.44 um, with 2 um kept clear at the corner. This order is the one the encoder's pins
must follow. The pin stage writes it as ``jialing_hoc.m_video_order.csv`` for the hand-off, and the
table below is that file from run P21. Positions are pin centres.

.. csv-table::
   :header: Order, Port, Edge, x (um), y (um), Layer
   :widths: 8, 26, 16, 12, 12, 8

   0, ``m_video_tready``, notch west, 140.520, 121.452, M4
   1, ``m_video_tvalid``, notch west, 140.520, 120.012, M4
   2, ``m_video_tuser``, notch west, 140.520, 118.572, M4
   3, ``m_video_tlast``, notch west, 140.520, 117.132, M4
   4, ``m_video_tdata[0]``, notch west, 140.520, 115.692, M4
   5, ``m_video_tdata[1]``, notch west, 140.520, 114.252, M4
   6, ``m_video_tdata[2]``, notch west, 140.520, 112.812, M4
   7, ``m_video_tdata[3]``, notch west, 140.520, 111.372, M4
   8, ``m_video_tdata[4]``, notch west, 140.520, 109.932, M4
   9, ``m_video_tdata[5]``, notch west, 140.520, 108.492, M4
   10, ``m_video_tdata[6]``, notch west, 140.520, 107.052, M4
   11, ``m_video_tdata[7]``, notch west, 140.520, 105.612, M4
   12, ``m_video_tdata[8]``, notch west, 140.520, 104.172, M4
   13, ``m_video_tdata[9]``, notch west, 140.520, 102.732, M4
   14, ``m_video_tdata[10]``, notch west, 140.520, 101.292, M4
   15, ``m_video_tdata[11]``, notch west, 140.520, 99.852, M4
   16, ``m_video_tdata[12]``, notch west, 140.520, 98.412, M4
   17, ``m_video_tdata[13]``, notch west, 140.520, 96.972, M4
   18, ``m_video_tdata[14]``, notch west, 140.520, 95.532, M4
   19, ``m_video_tdata[15]``, notch west, 140.520, 94.092, M4
   20, ``m_video_tdata[16]``, notch south, 142.620, 91.974, M5
   21, ``m_video_tdata[17]``, notch south, 144.060, 91.974, M5
   22, ``m_video_tdata[18]``, notch south, 145.500, 91.974, M5
   23, ``m_video_tdata[19]``, notch south, 146.940, 91.974, M5
   24, ``m_video_tdata[20]``, notch south, 148.380, 91.974, M5
   25, ``m_video_tdata[21]``, notch south, 149.820, 91.974, M5
   26, ``m_video_tdata[22]``, notch south, 151.260, 91.974, M5
   27, ``m_video_tdata[23]``, notch south, 152.700, 91.974, M5
   28, ``m_video_tdata[24]``, notch south, 154.140, 91.974, M5
   29, ``m_video_tdata[25]``, notch south, 155.580, 91.974, M5
   30, ``m_video_tdata[26]``, notch south, 157.020, 91.974, M5
   31, ``m_video_tdata[27]``, notch south, 158.460, 91.974, M5
   32, ``m_video_tdata[28]``, notch south, 159.900, 91.974, M5
   33, ``m_video_tdata[29]``, notch south, 161.340, 91.974, M5
   34, ``m_video_tdata[30]``, notch south, 162.780, 91.974, M5
   35, ``m_video_tdata[31]``, notch south, 164.220, 91.974, M5
   36, ``m_video_tdata[32]``, notch south, 165.660, 91.974, M5
   37, ``m_video_tdata[33]``, notch south, 167.100, 91.974, M5
   38, ``m_video_tdata[34]``, notch south, 168.540, 91.974, M5
   39, ``m_video_tdata[35]``, notch south, 169.980, 91.974, M5

Supplies
========

``VDD`` and ``VSS`` are the only supply ports, and their pins are the grid's M9 straps: 11 straps of
each net, 1.6 um wide and vertical, 21.6 um apart for one net, with each ``VSS`` strap 3.2 um (centre to
centre) west of a ``VDD`` strap. The seven pairs west of the notch run the full height of the core (y
1.071 to 166.329). The four pairs under the notch (x 155 to 225) end at y 91.070, 1 um below it. M8
carries the grid's horizontal straps, and no signal runs above M7. The top's grid must reach every M9
strap, because the drop below was found with each strap fed over its length.

Sign-off's static analysis of run P21 found 1.29% (9.0 mV of the typical corner's 0.7 V) at most, on ``VSS``, at the workload's power of 60.7 mW and with
3 mW for each of the five SRAMs, as the specification's
limits assume. Drops of the levels add up, so of the chip's 3% per rail the block takes 1.3%, and the
top's grid down to our M9 pins may take 1.7% (about 11.9 mV).

Clocks
======

``core_clk`` (889 ps) and ``fabric_clk`` (2.5 ns) are asynchronous to each other. Each has its own tree
inside the block, and the SRAMs hang on the ``core_clk`` register tree. The top's tree should deliver
each clock to our port earlier than to the neighbouring registers by our mean insertion delay, which
is the clock arrival at our register clock pins measured from the port. The layout check of run P21
(``make layout-check``, extracted parasitics, ``func`` mode) gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - ``core_clk``
     - SS
     - 299.9
     - 342.1
     - 376.7
     - 76.8
   * - ``core_clk``
     - TT
     - 227.9
     - 258.4
     - 288.6
     - 60.7
   * - ``core_clk``
     - FF
     - 187.3
     - 211.1
     - 240.2
     - 52.9
   * - ``fabric_clk``
     - SS
     - 73.9
     - 75.5
     - 76.7
     - 2.8
   * - ``fabric_clk``
     - TT
     - 52.8
     - 54.5
     - 55.5
     - 2.7
   * - ``fabric_clk``
     - FF
     - 41.2
     - 42.9
     - 43.9
     - 2.7

The SRAM clock pins arrive between 5 ps before and 13 ps after the register mean at every corner.
Every spread is within the plan's 10% of the period.

Port budgets
============

The port budgets are the time outside the block, measured from the clock edge at a register near the
mean arrival above. So a budget holds at the top only when the neighbour's registers see the edge
together with ours, which the top's tree arranges with the mean insertion delay. Every input is
driven by ``BUFx2_ASAP7_75t_R`` and every output carries 5 fF. Timing is at SS (0.63 V, 100 C) with 5%
OCV, and hold also at TT and FF. Uncertainty is 27 ps (``core_clk``) and 75 ps (``fabric_clk``) for
setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, inputs and outputs (ps)
     - ``shift`` (ps)
   * - ``s_video_tdata``, ``s_video_tvalid``, ``s_video_tuser``, ``s_video_tlast``, ``s_video_tready``
     - ``core_clk``
     - 356
     - 356
   * - ``s_gfx_*``
     - ``core_clk``
     - 444
     - 444
   * - ``m_video_*``
     - ``core_clk``
     - 311
     - 311
   * - ``ahb_*``, ``irq``
     - ``fabric_clk``
     - 1,375
     - 1,375
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``fabric_clk``
     - 1,375
     - 4,000
   * - ``scan_in[1..7]``, ``scan_out[1..7]``
     - ``core_clk``
     - 356
     - 4,000
   * - ``scan_en``
     - ``core_clk`` (reaches flops of both domains)
     - held at 0
     - 4,000
   * - ``scan_mode``
     -
     - held at 0
     - held at 1
   * - ``core_rst_n``, ``fabric_rst_n``
     - asynchronous
     - one period of its clock to the synchronizer, no hold check
     - one shift period

The minimum external delay of every timed port is 0. In ``shift`` both clock ports carry the tester's
10 ns clock, and the functional ports keep their ``func`` budgets. ``scan_en`` is given against the
core domain's reference, and the fabric domain's 93 flops check it against that reference across the
two trees, which assumes that the tester drives both clock ports from one edge. Sign-off's timing of
run P21 passed in both modes with these budgets. The worst setup slack was +12.7 ps (``func``, SS), on
a register-to-register path inside the block, and the worst hold slack +10.8 ps (FF), from a register
to the write data of the statistics SRAM. That hold margin is small: timing the block flat inside a
top level may read it smaller, so the top should check it there.

Budgets at the top
------------------

Sign-off reads ``constraints/`` in one session for each corner and picks, at that corner, the register
whose clock arrival is nearest the registers' mean. The hand-off SDC in ``views/`` fixes one register
for each clock instead (``-reference_pin``), the one whose largest offset from the mean over SS, TT
and FF is smallest, so the file reads the same at every corner and needs nothing but the netlist. On
run P21 both pins lie within 0.1 ps of the mean at every corner. The spare flops count among the
registers, and the ``fabric_clk`` pin is a spare flop's. Its clock stays on the fabric tree whatever
a metal-only fix does with that flop, so the reference holds. The timer counts a maximum delay from
the pin's late arrival and a minimum delay from its early arrival, which differ by the 5% OCV derate
on the tree. The arrivals below were read on the netlist view and SPEF of run P21 under the hand-off
SDC (``make views-top-check``), each corner in its own run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - SS, early and late (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - ``u_gfx_path/u_reader/g_desc[0].desc_y_q[2]$_DFF_P_/CLK``
     - 292.5, 342.5
     - 222.1, 258.6
     - 182.5, 211.2
   * - ``fabric_clk``
     - ``spare_i27_flop_1/CLK``
     - 61.7, 75.6
     - 45.3, 54.4
     - 36.0, 42.8

Seen from our clock port, a budget is the delay in the SDC moved by the reference pin's late arrival.
An input's data arrive at our pin the delay plus the arrival after the edge at our clock port. An
output's data must be valid at our pin by the period plus the arrival less the delay, before the
setup uncertainty. For example, at SS the timer starts ``s_video_tvalid`` at 698.5 ps (356.0 ps of
external delay on 342.5 ps), and requires ``m_video_tvalid`` by 920.5 ps (889 ps plus 342.5 ps, less
311 ps of external delay), which the setup uncertainty moves 27 ps earlier. The table gives these times for ``func`` and for
the test ports in ``shift``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay in the SDC (ps)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``s_video_tdata``, ``s_video_tvalid``, ``s_video_tuser``, ``s_video_tlast``, ``scan_in[1..7]``
     - in, by
     - 356
     - 698.5
     - 614.6
     - 567.2
   * - ``s_video_tready``, ``scan_out[1..7]``
     - out, by
     - 356
     - 875.5
     - 791.6
     - 744.2
   * - ``s_gfx_tdata``, ``s_gfx_tvalid``, ``s_gfx_tuser``, ``s_gfx_tlast``
     - in, by
     - 444
     - 786.5
     - 702.6
     - 655.2
   * - ``s_gfx_tready``
     - out, by
     - 444
     - 787.5
     - 703.6
     - 656.2
   * - ``m_video_tdata``, ``m_video_tvalid``, ``m_video_tuser``, ``m_video_tlast``
     - out, by
     - 311
     - 920.5
     - 836.6
     - 789.2
   * - ``m_video_tready``
     - in, by
     - 311
     - 653.5
     - 569.6
     - 522.2
   * - AHB-Lite inputs, ``scan_in[0]``
     - in, by
     - 1,375
     - 1,450.6
     - 1,429.4
     - 1,417.8
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``, ``scan_out[0]``
     - out, by
     - 1,375
     - 1,200.6
     - 1,179.4
     - 1,167.8
   * - ``shift``: ``scan_in[1..7]``, ``scan_en``
     - in, by
     - 4,000
     - 4,342.5
     - 4,258.6
     - 4,211.2
   * - ``shift``: ``scan_in[0]``
     - in, by
     - 4,000
     - 4,075.6
     - 4,054.4
     - 4,042.8
   * - ``shift``: ``scan_out[1..7]``
     - out, by
     - 4,000
     - 6,342.5
     - 6,258.6
     - 6,211.2
   * - ``shift``: ``scan_out[0]``
     - out, by
     - 4,000
     - 6,075.6
     - 6,054.4
     - 6,042.8

Every minimum delay is 0, so for hold the timer takes an input's new data to arrive no earlier than the
reference pin's early arrival after the edge at our clock port, and requires an output to keep its
data until then: 292.5, 222.1 and 182.5 ps on ``core_clk`` and 61.7, 45.3 and 36.0 ps on
``fabric_clk`` at SS, TT and FF.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. Each must stay low for at least
20 ns (8 ``fabric_clk`` and 22.5 ``core_clk`` cycles), alone or together, with both clocks running,
and ``scan_mode`` must be 0, because scan mode holds the synchronized resets inactive. A reset is
asserted and released on its domain's own clock through a two-stage synchronizer. The ready and valid
outputs of the core domain are 0 from the third rising edge of ``core_clk`` after ``core_rst_n``
falls.

At power-up both resets are applied together and may be released in either order:

1. The core domain acts on its inputs from the third rising edge of ``core_clk`` after ``core_rst_n``
   rises.
   It comes up in ``BYPASS``, waiting for a start of frame, with ``s_gfx_tready`` at 0.
2. The AHB-Lite master must not start a transfer in the first two ``fabric_clk`` cycles after
   ``fabric_rst_n`` rises. Accesses get ERROR until the fabric domain sees the core out of reset, up
   to three ``fabric_clk`` cycles after the core's synchronizer releases.
3. Software programs the curve entries and settings, clears ``CONTROL.BYPASS`` and writes ``COMMIT``.
   The new settings apply at the next start of frame.

A core reset alone ends the frame in progress and returns the core to step 1, while AHB-Lite accesses
get ERROR. A fabric reset alone returns the AHB-Lite slave to idle, and the core goes on composing. The
outcome of each access around a reset is given in *Jialing-HOC interface specification*, section
Resets.

Software and release 1.2
========================

Release 1.2 adds ``STATUS.FRAME_START`` (bit 5) and its enable, ``IRQ_ENABLE`` bit 5, as a metal-only
change to the layout of release 1.1. The bit is set at every normal start of frame, once the frame's
active settings and gain are loaded, so the display driver can time-stamp the frame. It is set in
``BYPASS`` too and whatever ``IRQ_ENABLE`` holds, like the other status bits, and cleared by writing 1.
Release 1.1 has neither bit. Software written for release 1.1 sees two differences:

* ``STATUS`` reads bit 5 set from the first start of frame on, for example 0x21 where release 1.1
  reads 0x01.
* A driver that writes all ones to ``IRQ_ENABLE`` but clears only bits 4:0 of ``STATUS`` has ``irq``
  held high from the first start of frame. It must write 0x1F to ``IRQ_ENABLE``, or clear bit 5 too.

``ID`` is the same in both releases. Software tells them apart by writing 1 to ``IRQ_ENABLE`` bit 5 and
reading it back: release 1.2 reads 1 and release 1.1 reads 0. It then writes the enables it wants.

Scan
====

Every flop is a scan flop (``SDFH``). All but the 132 spare flops are on one of eight chains, and no
chain crosses domains. Chain 0 holds the fabric domain and is shifted by ``fabric_clk``, and chains 1
to 7 hold the core domain and are shifted by ``core_clk``. ``SDFH`` has only an inverted output, so
each stage inverts, and a chain of odd length gives its input inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in``, ``scan_out``
     - Domain
     - Stages (run P21)
     - At ``scan_out``
   * - 0
     - bit 0
     - ``fabric_clk``
     - 93
     - inverted
   * - 1, 4
     - bits 1 and 4
     - ``core_clk``
     - 1,536
     - as shifted in
   * - 2, 3, 5, 6, 7
     - bits 2, 3, 5, 6 and 7
     - ``core_clk``
     - 1,535
     - inverted

To shift, the tester drives both clock ports from one 10 ns clock and holds ``scan_mode`` and
``scan_en`` at 1. ``scan_mode`` stays at 1 through the test, which holds the synchronized resets
inactive. Each rising edge moves every chain by one stage, so 1,536 edges load the longest chain. The
clock gates take ``scan_en`` on their test enable, so every register is clocked during shift.
``scan_en`` goes to 0 for capture, which runs at functional speed and is covered by the ``func`` timing.
In functional use ``scan_mode`` and ``scan_en`` are tied to 0. The shift simulation through every chain
of the final layout (``make scan-sim-final``) passed on run P21 with 10,840 stages and 1,792 shift
cycles. The chains keep the members that the stitch by location gave them, and their order follows the
clock tree, which is why a chain's stages are not in order of place.

Views
=====

``make views`` builds the hand-off views from the final layout into ``build/views/``. The text views
(LEF, Liberty, SDC and the output order) are also committed in ``views/``.

The views of release 1.2 were built by ``make eco12-views`` at the release 1.2 commit from the ECO's
final layout and are committed in ``views_1_2/``, and those of release 1.1 stay in ``views/`` until
the release 1.3 layout replaces them. The LEF, both SDCs and the output
order are the same in both releases. The Liberty views differ by at most 0.63 ps (at SS, in the
tables of ``s_video_tready``) and most tables not at all, and the
spare map of 1.2 adds a column that names the function of each spare that the change uses. The
netlist, SPEF and GDS differ by the change itself.

.. list-table::
   :header-rows: 1

   * - View
     - Contents and how it is written
   * - LEF abstract
     - pins as in the layout, supply pins on M9 only, M1 to M7 obstructed over the L, M8 obstructed
       by the grid's straps, the notch free
   * - Liberty at SS, TT and FF
     - one timing model a corner, each written by a separate run of the tool with only that corner's
       libraries loaded, from the extracted parasitics with the clock trees built (propagated clocks),
       and from an SDC without ``set_driving_cell``, which would otherwise add the clock port's driver
       to every arc
   * - early Liberty at SS, TT and FF
     - ``jialing_hoc_SS_early.lib`` and so on, the same model with the earliest clock-to-output
       delays, for hold at the top (see below)
   * - netlists
     - Verilog of the final layout, one without physical cells (fill, decap, taps) and one with them and
       the supply connections
   * - SPEF
     - parasitics extracted from the final routes with the kit's rules
   * - SDC
     - the constraints of the modes ``func`` and ``shift`` as the timer holds them after reading
       ``constraints/`` on the final layout, written by ``write_sdc``: port delays as numbers against
       the reference pins above, the propagated clocks, and each exception with its reason. They
       source nothing, unlike ``constraints/``, which loads sign-off's helper to find the reference
       pins at each corner
   * - output order
     - ``jialing_hoc.m_video_order.csv``, as in the table above

Setup and hold at our outputs
-----------------------------

Each corner has two Liberty views of the cell ``jialing_hoc``, and the top reads both. The late view
(``jialing_hoc_SS.lib``) serves the max paths and so setup, and the early view
(``jialing_hoc_SS_early.lib``) serves the min paths and so hold. In OpenSTA that is ``read_liberty -max``
and ``read_liberty -min``, and in another timer the early view is the corner's hold library. The two
files differ only in their clock-to-output tables, and the input checks are the same in both. Setup
comes from the latest data path and hold from the earliest, each against our own clock latency.

Both views are nominal. The late view holds the latest path to each output as ``write_timing_model``
writes it, without the SDC's derates. That command cannot give the earliest path, so the early view is
written by our own script, ``flow/scripts/views_liberty_early.tcl``. It times the block in the same
session setup, with one corner loaded, checks that every late table gives back the latest arrival it
finds, and moves each clock-to-output table by the difference between the earliest path and the
latest one. The top's own on-chip variation derates then apply to both views as to any cell.

The table gives the clock-to-output delays of run P21 in ps, from the edge at our clock port to the
output with 5 fF on it: the latest bit of each group as the late view holds it and the earliest bit as
the early view holds it. ``make liberty-check`` found both views within 0.4 ps of the block at every
corner, and it fails when the late view is read for hold in place of the early one
(``make liberty-check-late-as-early``), by 4.1 ps at least (``irq`` at FF).

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - SS late
     - SS early
     - TT late
     - TT early
     - FF late
     - FF early
   * - ``m_video_tdata``
     - ``core_clk``
     - 727.5
     - 464.8
     - 518.9
     - 343.3
     - 399.0
     - 273.9
   * - ``m_video_tvalid``
     - ``core_clk``
     - 719.4
     - 583.6
     - 544.7
     - 430.2
     - 446.9
     - 341.0
   * - ``m_video_tuser``
     - ``core_clk``
     - 562.0
     - 536.5
     - 417.8
     - 404.8
     - 337.9
     - 326.2
   * - ``m_video_tlast``
     - ``core_clk``
     - 534.9
     - 508.9
     - 395.5
     - 381.3
     - 318.3
     - 307.2
   * - ``s_video_tready``
     - ``core_clk``
     - 707.4
     - 456.1
     - 532.7
     - 335.0
     - 438.4
     - 267.4
   * - ``s_gfx_tready``
     - ``core_clk``
     - 635.4
     - 560.4
     - 489.4
     - 421.1
     - 406.9
     - 340.3
   * - ``ahb_hrdata``
     - ``fabric_clk``
     - 201.3
     - 152.7
     - 139.9
     - 110.0
     - 106.0
     - 84.8
   * - ``ahb_hreadyout``
     - ``fabric_clk``
     - 181.1
     - 165.5
     - 129.3
     - 119.4
     - 100.5
     - 93.3
   * - ``ahb_hresp``
     - ``fabric_clk``
     - 192.5
     - 175.1
     - 134.5
     - 125.3
     - 102.7
     - 96.5
   * - ``irq``
     - ``fabric_clk``
     - 164.7
     - 153.2
     - 116.5
     - 110.3
     - 89.8
     - 84.9
   * - ``scan_out``
     - ``core_clk`` and ``fabric_clk``
     - 570.9
     - 157.9
     - 424.2
     - 112.8
     - 339.8
     - 87.0

``s_video_tready`` and ``m_video_tvalid`` spread the most. At SS their latest paths start at the core
reset synchronizer (``u_core_reset_sync``), and their earliest at ``u_frame_seq/ready_q`` and at the
valid register of the output FIFO (``u_video_path/u_out_fifo``).

The GDS is streamed from the final layout by ``make gds``. The SRAMs have no layout in the kit, so they
are empty cells in it.

What was not checked
====================

* The SRAMs have typical views only. Every corner of the block's timing uses them with a 10% derate,
  so paths through them, their power and the drop they cause are estimates, and the Liberty views
  carry the same typical SRAM timing at every corner.
* The static drop was found at the typical corner with each M9 strap fed over its length. Dynamic drop
  and current density were not judged.
* The kit has no antenna rules, so antennas were not checked. The kit's DRC deck reports 42,325
  markers of the kinds that stock blocks also have, and none of another kind (run P21), on its
  sample of 82 of the die's 408 windows. Four further draws of 82 windows (``--seed`` 2 to 5), run on
  the layout of release 1.0 (run P15), not on run P21's, each found no judged marker; the draws may
  overlap, and how many windows they covered together was not counted.
* The early views come from our own script, not from the timer's model writer. Their clock-to-output
  tables are the late view's, moved by the block's early-late difference at the pin's own load, so
  the slope over load and the output transitions are those of the latest path. They were compared with
  the block at 5 fF only. The views cover the ``func`` mode only.
* The reset inputs' one-period bound stands in the SDC only: the timing model gives them a normal setup
  arc against their clock and no hold arc.
* The views were read into a top level of one instance only (``make views-abstract-check``, which CI
  runs): the LEF's 321 signal pins equal each Liberty view's, with the same directions, a netlist of
  one instance links against them, the notch is free of obstructions and pins, every pin lies on an
  edge, and the top times at SS, TT and FF. The SDC views were read only with the block's own netlist
  and SPEF (``make views-top-check``). There each corner and mode gave the worst slacks of
  ``constraints/`` to within 0.3 ps, which is how far the early or late arrivals of the two files'
  reference pins lie apart. Three input bits reach no timing check in the views, since
  the ``func`` SDC holds them or leaves them unread: ``ahb_htrans[0]``, ``scan_en`` and ``scan_mode``.
  The block has not been placed or timed inside the SoC's own top level.
