========================================================
P23: where the power of release 1.2 goes, and the skew rise
========================================================

Release 1.3 starts from the power of release 1.2, so we rebuilt the 1.2 layout and broke its sign-off
power down by unit and by class. We also rebuilt release 1.0.1 to trace why the core clock's skew at
SS rose from 64.5 ps (1.0.1) to 76.8 ps (1.1).

Runs
====

Both layouts were built from clean clones with an empty ``build/`` at eight threads:

- release 1.2: commit ``fe47aa3``, ``make eco12-final eco12-synth eco12-gds`` (the 1.1 layout, then
  the metal-only change on a copy of its final database), then
  ``signoff run signoff/jialing_hoc_eco.toml --only power``: ``power_mw=60.731``, as release 1.2
  recorded. The layout check's figures of this 1.1 final layout (skew 76.8 ps and mean arrival
  342.1 ps at SS) are those of runs P21 and P22;
- release 1.0.1: commit ``876466b``, ``make layout-check``. Its core clock skew at SS came out
  64.5 ps with a mean of 344.6 ps, as run P18 gave.

The breakdown is ``python3 scripts/power_breakdown.py RUN --macro-mw 3.0 --out DIR`` on the sign-off
run's folder. It reads ``power/instances.tsv`` (internal, switching and leakage power of every
instance) and the workload's pin activity that the same run wrote, and classes each instance by its
name and cell. A register's clock pin share is its clock's cycle rate times the clock pin energy of
its cell, which we take from the 2,543 registers whose data and outputs never switch in the
workload (the spare flops among them): 1.255 fJ a cycle for ``SDFHx1_ASAP7_75t_L``. The rest of a
register's power is its data share. An SRAM's clock pin share is its view's clock energy (1.345 pJ an
edge) times its clock's edge rate. The tables are ``runs/p23/power_by_class.csv`` and
``runs/p23/power_by_class_and_unit.csv``.

Power of release 1.2 by class
=============================

On the locked workload in ``func`` at TT (44.99 us), sign-off gives 60.73 mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share
   * - SRAM clock pins (ungated, 1.345 pJ an edge)
     - 5
     - 15.13
     - 24.9%
   * - SRAM, the specification's 3 mW a macro
     - 5
     - 15.00
     - 24.7%
   * - SRAM leakage and other internal power
     - 5
     - 0.67
     - 1.1%
   * - combinational logic
     - 60,605
     - 12.93
     - 21.3%
   * - register clock pins
     - 10,840
     - 5.50
     - 9.1%
   * - clock tree buffers (with the nets they drive)
     - 469
     - 5.30
     - 8.7%
   * - register data
     - 10,840
     - 2.59
     - 4.3%
   * - clock gate copies
     - 973
     - 1.67
     - 2.8%
   * - port and repair buffers
     - 1,576
     - 0.87
     - 1.4%
   * - clock gates of the RTL
     - 251
     - 0.60
     - 1.0%
   * - spares
     - 1,388
     - 0.18
     - 0.3%
   * - hold buffers
     - 2,591
     - 0.22
     - 0.4%
   * - trunk and balance buffers
     - 5
     - 0.05
     - 0.1%

The clock network (trunk, tree, balance buffers and gates) adds up to 7.63 mW, sign-off's
``clock_power_mw``. Cell leakage is 0.30 mW, of which SLVT cells leak 0.248 mW, LVT 0.047 mW and RVT
0.004 mW. The SRAM views leak 0.644 mW.

By unit, the graphics path draws about 10.6 mW (6.1 mW of logic, 2.99 mW of register clock pins,
1.24 mW of register data), the video path 7.5 mW (4.8, 1.49 and 1.03 mW), the curve file 1.6 mW and
the statistics 1.4 mW. Every other unit draws under 0.2 mW. Repair and hold buffers count in their
own classes, not in a unit.

Causes
======

- **SRAM clocks.** Each SRAM's clock pin takes 1.345 pJ on every edge whatever its chip enable does,
  3.03 mW a macro. In the workload the line buffers are enabled in 11.4% of the cycles and the
  statistics SRAM in 0.8%, so a clock gate on each enable would leave about 1.4 mW of the 15.13 mW.
- **The ungated tree.** The tree's 469 buffers and the 973 gate copies switch on every edge. Each
  copy's clock pin is 2.1 fF and takes about 0.94 fJ a cycle of its own. The copies were made so that
  each gated net holds at most 16 registers within 30 um, which gave 1,224 gates for 251 in the RTL.
  A trial tree on the same placement with 32 registers and 45 um per gate (run P24) has 470 copies and
  298 tree buffers.
- **Registers that load unchanged values.** On average a register's clock runs in 36% of the cycles.
  Some groups are clocked in every cycle and hardly change: the register interface's data registers
  (``u_reg_bridge``'s ``ack_rdata`` and ``reg_wdata``, ``u_regs``'s ``reg_rdata``,
  ``underflow_count_q`` and ``curve_rdata_q``, 152 flops) never switch in the workload, and the
  graphics writer's skid registers (260 flops) switch in 4% of their clock cycles. They have no clock
  gate, so their load enable is a multiplexer in front of a flop that is clocked on every edge. Their
  clock pins draw 0.58 mW.
- **Leakage.** SLVT cells leak 83% of the cells' 0.30 mW. The target of 0.80 mW in all, with the
  SRAMs' 0.644 mW, leaves the cells 0.16 mW.
- **Hold buffers.** They draw only 0.22 mW. The final layout holds 2,591 of them: 1,714 at the top
  level, the figure that releases 1.1 and 1.2 gave, and 877 that the repair put inside modules
  (named ``u_.../hold<n>``), which that count missed. Every one the repair inserted is still there
  (2,018 at the tree stage, 264 at global route, 309 in the ECO stage). 1,192 of them drive a scan
  input, 371 drive another hold buffer, so most fix shift paths between chain neighbours on different
  branches of the tree.

Skew rise from 1.0.1 to 1.1
===========================

``scripts/clock_tree_trace.tcl`` writes every core_clk register's clock arrival at SS on extracted
parasitics with the clock cells above it, and ``scripts/clock_tree_summary.py`` sums the trace up.
It gives the layout check's figures on both layouts.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - 1.0.1 (``876466b``)
     - 1.1 (``fe47aa3``)
   * - registers, arrival range, skew
     - 10,752, 312.4 to 376.8 ps, 64.5 ps
     - 10,880, 299.9 to 376.7 ps, 76.8 ps
   * - earliest register
     - ``u_gfx_path/u_queue/gq_match``, 312.4 ps, 9 clock cells
     - ``u_video_path/u_bypass_line/valid_q[1]``, 299.9 ps, 9 clock cells
   * - registers with 9 clock cells
     - 1
     - 3 (299.9, 300.8, 311.7 ps)
   * - latest register
     - ``g_linear[0].u_seg_addr/index_q[1]``, 376.8 ps
     - ``u_curve_file/g_slice[9].g_entry[27].bit_q``, 376.7 ps

The latest arrival did not move; the earliest came 12.5 ps earlier. Every register below a gate has
10 clock cells, and every ungated one has 11 or 12 (the balance buffers sit at the root of its
subtree). The few with 9 are ungated registers that hang directly on a leaf buffer of the gates' tree,
a gate's delay (30 to 40 ps) ahead of the rest. The tree stage's own log shows how they got there: the
tree builder hung them on upper nets of the ungated subtree, and the step that moves such strays to
the nearest leaf took any leaf, in 1.1 a leaf of the gates' tree:

::

   u_video_path/valid_q\[7\]$_SDFF_PP0_/CLK moved from clknet_3_6_0_core_clk_hub_regs to clknet_leaf_289_core_clk_hub, 10.8 um from its driver
   u_video_path/v0_eol_q$_DFF_P_/CLK moved from clknet_leaf_47_core_clk_hub_regs to clknet_leaf_304_core_clk_hub, 1.9 um from its driver
   u_video_path/u_bypass_line/valid_q\[1\]$_SDFF_PP0_/CLK moved from clknet_3_1_0_core_clk_hub_regs to clknet_leaf_302_core_clk_hub, 5.7 um from its driver

In 1.0.1 the same step moved one register, ``gq_match``, the same way, and it set that layout's skew.
In 1.1 the 128 spare flops on core_clk joined the ungated subtree (1,037 registers against 911), its
clusters changed, and three registers became such strays, the earliest of them 12.5 ps ahead of
1.0.1's. So the skew rise is not the spares' own arrival (the latest spare arrives at 373.5 ps) but
three ungated video path registers moved onto the gates' tree. The fix keeps a stray in its own
subtree (release 1.3 tree stage).

What was not done here
======================

- The 1.1 final database of this rebuild was not compared byte for byte with run P21's, since that
  build is gone. Its sign-off power and layout check figures equal P21's and P22's.
- The breakdown's split of a register into clock pin and data rests on one energy a cell, measured
  on idle registers at their own clock slews. Registers whose clock slews differ take a slightly
  different energy, which this does not follow.
