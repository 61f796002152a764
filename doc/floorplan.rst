=====================================
Jialing-HOC floorplan and clocking
=====================================

The block is an L: a bounding rectangle of 1.4 wide for 1 high whose northeast corner, 40% of the width
by 45% of the height, is held by the display encoder's hard macro. Video and AHB-Lite enter on the west
edge, graphics on the south edge, and the composed output leaves on the notch's two inner edges. The
flow scripts under ``flow/scripts/`` build all of it by query from the synthesized netlist, and the
figures below are the ones that the floorplan stage printed for the trial synthesis at
``CURVE_ENTRIES = 40`` (commit ``53f84c6``, run P2 in ``runs/``).

Outline
=======

The L's area is set by 53% utilization of standard cells and macros over the core's L, not over the
bounding rectangle. Synthesis gave 10,219 um2 of standard cells, and the five SRAMs are 6,320 um2
(four of 16.72 x 84 um and one of 16.72 x 42 um). The die is a 1.4:1 rectangle h high less its
northeast 40% x 45%, and the core sits 1.08 um inside the die on every side, so we solve for the die
height with the core's L and then add the margin back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - core L area
     - (10,219 + 6,320) / 0.53
     - 31,207 um2
   * - die height
     - (1.4 h - 2.16)(h - 2.16) - 0.18 x 1.4 h\ :sup:`2` = 31,207 gives 167.14 um, rounded up to an even
       number of rows (0.54 um)
     - 167.4 um
   * - die width
     - 1.4 x 167.4, on the 0.054 um site grid
     - 234.36 um
   * - die area
     - 234.36 x 167.4
     - 39,232 um2
   * - core rectangle
     - the die less 1.08 um on each side
     - 232.2 x 165.24 um (38,369 um2)
   * - notch
     - 40% of the die's width by 45% of its height, on the site and row grids
     - 93.74 x 75.33 um
   * - core L area after rounding
     - 38,369 - 93.74 x 75.33
     - 31,307 um2
   * - utilization at the floorplan
     - cells and macros over the core's L
     - 52.8%

The outline was fixed at RTL freeze: the floorplan stage now sets the die to 234.36 x 167.4 um and
reports the utilization that the synthesized netlist gives on it. The die area is within the sign-off
limit of 39,240 um2.

The notch is held out of the block by removing the rows there and by hard placement and routing
blockages on every signal layer, and no pin is placed on it. The core is 1.08 um inside the outline.

Macros
======

The four line buffer SRAMs stand upright in the southwest corner, flush with the west and south core
edges. At 84 um they do not fit in the arm east of the west part, which is about 92 um high but carries
the graphics and the hub, so they stay in the west part and leave the way from the south edge to the
hub open. They stand in two pairs. Each pair faces one shared channel of 10 um with its pins (all on the
macro's left edge, on M4), and the pairs are mirrored so that the pin ends meet in the channel. The
channel holds the write fan-out, the read registers and room for hold buffers.

The statistics SRAM stands upright at the north edge, 25 um in from the west edge, mirrored so that
its pins face east into the statistics logic and the west edge above the line buffer stays free for
ports. It was first turned on its side with its pins facing south, but its M4 pins then lay across the
M4 tracks, and the detailed router found no access point for them. Every SRAM has a 1 um halo.

The hub
=======

The hub is the area around the notch's inner corner. It holds the curve file, the blend, the PQ encode
and the output FIFO, and it wraps the corner with one leg in the west part and one in the arm, so that
the curve file's slices run along both legs. From the trial synthesis its cells take 3,436 um2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area (um2)
   * - curve file (40 entries)
     - 1,860
   * - blend
     - 690
   * - PQ encode (three segment addresses and interpolators)
     - 471
   * - output FIFO
     - 269
   * - bypass line
     - 146
   * - total
     - 3,436

At the block's 53% these need about 6,500 um2, for example an L whose legs are 40 um wide and 80 um
long on each side of the corner. The arm alone, south of the notch, is 93.7 x 92.1 um (8,630 um2), so
the hub's arm leg takes less than half of it and leaves the rest to the graphics path. The placed
density and congestion of the hub are in the run records.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
   * - west, above the line buffer, north to south
     - AHB-Lite and ``irq``, ``fabric_clk`` and ``fabric_rst_n``, test ports, ``core_clk`` and
       ``core_rst_n``, video in
   * - south, east of the line buffer
     - graphics data next to the line buffer, handshake to the east
   * - notch, west inner edge then south inner edge
     - video out in the encoder's pin order, written by the pin stage to
       ``jialing_hoc.m_video_order.csv`` for the hand-off

Power grid
==========

Rails on M1 and M2 follow the rows. Straps on M5 (0.12 um, 5.4 um pitch) and M6 (0.288 um, 5.4 um
pitch) are as on the stock platform. Sparse M7 straps (0.544 um, 21.6 um pitch) carry the supplies up
to M8 and M9 (1.6 um, 21.6 um pitch), and the block's supply pins are the M9 straps. Via arrays between
M6 and M7 and between M8 and M9 keep the cut pitch that the rule deck asks for. The SRAMs' M4 supply
bars meet the M5 straps. Signals use M1 to M7 only.

Clock
=====

``core_clk`` enters on the west edge, and a trunk of three ``BUFx12f`` runs from the port to the centre
of the curve file's registers in the hub, which holds the densest group of registers. The tree builder
puts its root there. The SRAM clock pins are hung on the register tree after it is built, each through
a buffer at its pin, not on a tree of their own. Port registers (V0, the output register, the graphics
input skid and the AHB-Lite front end) are not clock gated, so their clock arrivals stay near the
tree's mean. ``fabric_clk`` drives only the AHB-Lite front end near the west edge, from its own port.

After the tree is built, the flow's own script splits tree nets whose slowest load is over 30 ps,
and balances the register groups (one for each clock gate, each leaf of the ungated tree and each
SRAM) with buffers of 15 ps, to within 30 ps of the latest group. The tree's budgets, which
``make layout-check`` holds the routed layout to:

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Why
   * - skew at the register clock pins, each clock, every corner
     - 10% of the period (88.9 ps for ``core_clk``)
     - hold repair pays for skew with buffers
   * - insertion delay at SS
     - 500 ps
     - 5% OCV on 500 ps of insertion costs 25 ps, the most the plan gives the tree
   * - clock-pin slew of registers at TT
     - 60 ps
     - sign-off's bar for ASAP7

Scan
====

Every flop is mapped to a plain D flop in synthesis and swapped for ``SDFH`` by the project's own
database script after the floorplan, with ``SE`` on ``scan_en``. Chain 0 holds the fabric domain and
chains 1 to 7 the core domain.
