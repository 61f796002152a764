==========================================================
P11: clock tree trials on the gating, the root and the order
==========================================================

Trials of the clock tree stage alone, each one ``openroad`` session of ``flow/scripts/cts.tcl`` at two
threads, read at the slow corner with placement estimates and clock wires as M5. Three inputs were
used: the stitched database of run P9 (RTL of ``53f84c6``), the stitched database of the frozen RTL
(``c42888a``, flow of ``a8ab724``), and the placed database of an RTL variant with slice-following
gates, built in a scratch clone. The variant was never committed.

Cause
=====

In run P9 the layout check found 104.4 ps of core_clk skew at SS on extracted parasitics. The curve
file's 40 shadow-entry gates and 9 read-port gates each clock one flop in each of the 24 bit slices,
and on the placed database their registers span 151.9 um on average (161.1 um at most). The tree
builder gave each of those gated nets a tree of its own from the gate, with up to 269 ps of slew at
its buffers, and then added delay buffers above every other gate to match those late groups. The P9
stage then padded the early groups again (704 delay buffers), which set the insertion at 496.6 ps.

Trials
======

Spread is the latest less the earliest register clock arrival, SRAMs left out where marked; the 1%
to 99% column leaves out the outer one percent at each end.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gating
     - Tree
     - Spread (ps)
     - 1% to 99% (ps)
     - Mean (ps)
     - Cells added
     - Worst register slew (ps)
   * - P9 stage (old RTL)
     - as synthesized
     - tree per gate, split and balanced by the stage
     - 58.8 (SRAMs in)
     - not read
     - 417.6
     - 2,594 and 9,150 hold buffers
     - 34.6
   * - old RTL, no copies
     - as synthesized
     - tree per gate, no balancing by the stage
     - 123.7 (SRAMs in)
     - not read
     - 444.8
     - 1,510
     - 104.2
   * - old RTL, root at the hub
     - copies by location, 30 um
     - tree per gate
     - 83.9 (SRAMs in)
     - not read
     - 404.2
     - 3,885
     - 78.5
   * - old RTL, root at the centre
     - copies by location, 30 um
     - tree per gate
     - 81.1 (SRAMs in)
     - 56 (SRAMs in)
     - 425.4
     - 3,886
     - 78.5
   * - frozen RTL
     - copies, 30 um and 16 registers
     - tree per gate
     - 60.9
     - 51.6
     - 389.6
     - 4,964 tree cells
     - 73.5
   * - frozen RTL
     - copies, 30 um and 16 registers
     - gates as sinks (``-clk_nets``), no balancing
     - 128.0
     - 94.7
     - 353.2
     - 1,489 tree cells
     - 87.3
   * - frozen RTL (kept)
     - copies, 30 um and 16 registers
     - gates as sinks, nets over 40 ps split, one balancing step
     - 67.7
     - 35.7
     - 350.3
     - 1,427
     - 57.5
   * - frozen RTL
     - copies, 20 um and 12 registers
     - as kept
     - 70.6
     - 34.3
     - 353.6
     - 2,109
     - 40.1
   * - frozen RTL
     - copies, 40 um and 20 registers
     - as kept
     - 56.9
     - 35.8
     - 350.6
     - 1,128
     - 71.7
   * - RTL variant
     - a gate for each group of 4 slices (318 gates), then copies, 30 um and 16 registers
     - as kept
     - 70.1
     - 46.3
     - 353.7
     - 1,131
     - 54.3
   * - RTL variant, no copies
     - a gate for each group of 4 slices
     - as kept
     - 434.3
     - 403.9
     - 412.3
     - 276
     - 872.7

Reading
=======

Copying each gate by location, so that no gated net is wider than a leaf, removes the cause: 199
gates, the 49 curve file gates among them, got 973 copies. Built as trees of their own, the small gated nets each got one or two buffer
levels, whose depth varied with their load, and the tree builder's balancing then added 176 to 187
delay buffers and about 3,500 buffers in all. With ``-clk_nets`` the gated nets get no tree: each gate
drives at most 16 registers within 30 um, as a leaf buffer does, and the tree builder sees the gates
as sinks beside the ungated registers. It then builds the ungated registers a separate tree and does
not balance the two, which left those 910 registers 65 ps early; one step of four BUFx12f at that
tree's root brings the two means within 8 ps. Three passes of splitting the nets whose slowest load
is over 40 ps took 18 nets, against 458 in P9.

The slice-following RTL variant solves only the gates it changes: its 24 active-copy gates, and gates
elsewhere in the block, still span up to 152 um, and without copies the tree reaches 872.7 ps of slew.
With copies it is no better than the frozen RTL (46.3 ps from 1% to 99%, against 35.7 ps), so the RTL
stays as frozen and the copies are kept. The variant's synthesis also needed 58 um2 more, which the
floorplan stage of that time turned into a taller outline than the lock allows; the outline is now
fixed at 234.36 x 167.4 um.

A trunk to the curve file's centre (the hub at the notch's inner corner) and one to the sinks' centre
built the same tree below the root, since the tree builder puts its first buffer at the centre of its
sinks either way; the difference was the trunk's buffer count (2 against 3 for 118 and 145 um). The
trunk now ends at the sinks' centre, with its first buffer at the port, and the kept tree's mean
arrival is 350.3 ps against 417.6 ps in P9.

The ICG's delay follows its load: 22.6 ps with one register, 38.3 ps with 16, at SS. This and the leaf
loads set most of the remaining spread.

Scan order
==========

The chains were stitched by location before the tree existed. On the tree-only database of P9, no
link between flops on one leaf net missed hold at FF (3,122 links), while links between leaves missed
even where the two clocks arrived within 3 ps (3,002 of 3,360): the 5% derate on the clock path they do
not share costs about 0.07 ps per ps of that path. ``flow/scripts/scan_order.tcl`` now walks each
chain's part of the tree after it is built, keeping each chain's members, and shortens the chain where
that saves more than 25 um of wire per link it pushes over a 10 ps hold limit.

.. list-table::
   :header-rows: 1

   * - Tree
     - Chain order
     - Chain wire (um)
     - SI endpoints under 10 ps at FF
     - Hold buffers (``repair_timing -hold -hold_margin 10``)
   * - P9's
     - by location
     - 20,495
     - 5,689
     - 9,166
   * - P9's
     - along the tree
     - 40,268
     - 562
     - 2,682
   * - kept
     - by location
     - 20,495
     - 3,454
     - 4,852
   * - kept
     - along the tree
     - 27,088
     - 327
     - 1,436

The shift simulation passed on both reordered databases (``SCAN PASS: 8 chains, 10840 stages``) and
failed on a chain list with stages 700 and 701 of chain 3 swapped (``tests/cases/scan_chains_swapped.py``).

Not checked here
================

Skew after routing and extraction, which the full run reads. The trials repaired no timing, except
the hold repairs counted above.
