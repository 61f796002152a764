========================
Jialing-HOC design review
========================

The block plan was reviewed by reading it against the requirements and working concrete cases through
it. Each row below is a fault that a case showed, with the fix that the plan took and the bench run or
flow run that covers it. Bench runs are named by their ``+test`` argument (see ``tb/README.rst``). A row
marked *open* has no passing test yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the source always valid, ``s_video_tready`` rose in the cycle in which the graphics path was
       released. Video pixel 0 reached V4 about six cycles before graphics pixel 0 reached the queue, and
       since late pixels were only dropped on arrival, every graphics pixel of the frame was lost.
     - high
     - ``s_video_tready`` rises only when the queue is full, or 32 cycles after release. Queue entries
       carry their position, and the reader skips late words four pixels a cycle, so a lag closes.
     - ``workload`` (graphics on every pixel, back-to-back frames, bit-exact), ``graphics`` (a
       burst held in mid-line, exact again later on the line)
   * - R2
     - A commit written in vertical blanking was copied at the end of the next frame, because the copy
       ran within 512 cycles of the last line and blanking lasts about 500,000 cycles at 2160p120.
     - high
     - The boundary has two halves. Drain and gain run at the end of the frame, and the copy, the gain
       load and the graphics release run when a start-of-frame beat is presented.
     - ``commit`` (commits at several points of blanking, one cycle before the start of frame is
       presented and the cycle after it is taken)
   * - R3
     - The hub of the first floorplan held about 1,250 um2 inside the L, while the curve file alone
       needs about 1,700 um2 of cells and the hub with blend and encode about 4,300 um2.
     - medium
     - The hub is an L around the notch's inner corner, sized from the trial synthesis, with the file's
       slices along its legs.
     - trial floorplan and placement (*Jialing-HOC floorplan and clocking*, hub area check); runs P2
       and P3, no global-route overflow. The hub's own density is not yet reported.
   * - R4
     - A 24-bit fixed-point entry could not hold the PQ-to-linear curve. Its top segment needs a 20-bit
       base and an 11-bit slope, its first segments slopes below 1/16 of a code.
     - medium
     - Shared-exponent entries: a 4-bit exponent, a 12-bit base mantissa and an 8-bit slope mantissa.
     - worst error of each standard curve in the block plan; ``commit`` (full-scale and near-zero
       codes through the standard tables)
   * - R5
     - A registered ready loaded high in the cycle before the synchronized reset arrived, so a beat was
       taken in the cycle that cleared the skid's valid bits and was lost.
     - medium
     - Each ready output is its register ANDed with the inverse of the synchronized reset.
     - ``core_reset`` (core reset alone in mid-traffic on both input streams)
   * - R6
     - A reader that counted accepted words could read word w in the cycle in which w's write lost the
       bank to that read, and get the word of the lap before.
     - medium
     - A word counts as readable only once it is in its bank.
     - ``linebuf`` (graphics just ahead of the reader, writes and reads on one bank, bit-exact)
   * - R7
     - A fabric reset during a statistics read that waited behind the gain unit dropped the request,
       the first access after the reset raised it again, and the old acknowledge completed that access
       without performing it.
     - medium
     - The fabric raises a request only while its synchronized acknowledge is low, and the core drops
       an access whose request has fallen and takes a new one only after seeing the request low.
     - ``fabric_reset`` (fabric reset during a waiting statistics read, write in the first cycle after
       the reset, read back)
   * - R8
     - Clearing ``BYPASS`` in mid-frame after reset ran the rest of the frame on an unloaded curve copy,
       and the gain unit read statistics rows that no frame had written.
     - medium
     - ``BYPASS`` is a per-frame register changed only by a commit at a start of frame. Row-written
       flags keep unwritten rows out of the gain, and the filter state is reset with the core.
     - ``core_reset`` (leave bypass after reset from a random start state, bit-exact from the first
       composed frame); ``make random-start-check`` (every bench run on the RTL from random register
       contents before the resets, so the gain unit and its filter state start anywhere)
   * - R9
     - An early start of frame was held for the whole frame sequence, about 165 cycles, breaking the
       16-cycle bound, and regions that the short frame never reached kept sums from two frames before.
     - medium
     - An early start keeps the normal latency, is flagged, restarts the line count, skips the gain
       update and leaves a commit pending. The row-written flags keep unreached rows out of the gain.
     - ``frames`` (a short and a long frame, latency of every beat, flags, the next frame)
   * - R10
     - With the statistics SRAM in the northwest corner against the west edge, about 6 um of the upper
       west edge were left for 87 AHB-Lite pins on M4.
     - medium
     - The statistics SRAM stands about 25 um in from the west edge with its pins facing south, and all
       west pins sit above the line buffer.
     - ``scripts/check_floorplan.tcl`` in CI (pin sides, macro positions)
   * - R11
     - Eight chains of about 1,300 flops made 10,400 flops against about 9,000, the fabric domain has
       about 100, and ``scan_en`` was held constant in both modes, so no mode timed its fan-out.
     - low
     - Chain 0 holds the fabric domain and chains 1 to 7 the core domain. In ``shift``, ``scan_en`` is a
       timed input.
     - scan shift simulation through all eight chains (``make scan-sim``, run P4); ``shift`` timing
       with the enable timed, placed; ``signoff`` timing in ``shift`` after routing is *open*
   * - R12
     - The per-frame registers were copied at every start of frame, and the curve shadow only with a
       pending commit. Software writing a new start entry, then the entries, then ``COMMIT`` across a
       boundary got a frame encoded from the new start entry and the old curve.
     - high
     - Every per-frame register and the curve shadow are copied together, and only with a pending
       commit. The pending gain loads separately at every normal boundary.
     - ``commit`` (start entry written before a boundary, commit after it)
   * - R13
     - After an early start of frame the queue still held 16 pixels of the old frame, with every credit
       in use. Their positions looked like later pixels of the new frame's line, so they blocked the
       queue and were blended into the new frame.
     - medium
     - Pixels carry a frame tag. At an early start the queue drops old-frame entries and returns their
       credits, and the compare at V4 drops any head of another frame.
     - ``frames`` (early start with old-frame pixels in the queue)
   * - R14
     - A normal start of frame only released the graphics path. After a core reset alone while the
       fetch engine was in mid-frame, the reader counted the rest of that graphics frame as line 0, so
       the overlay stayed shifted by many lines in every later frame.
     - medium
     - At every release the reader discards words up to the next word marked with start of frame and
       starts there at line 0, pixel 0. The line buffer keeps the markers beside the words.
     - ``core_reset`` (graphics fetch cut in mid-frame by a core reset, graphics line 0 meets video
       line 0 afterwards)
   * - R15
     - With no region covered by graphics, "the largest region mean" of an empty set was left open, and
       a maximum register starting at 0 would filter the gain towards that of a black scene.
     - medium
     - When no written region is covered, the filter state and the pending gain are held.
     - ``graphics`` (three frames without graphics, over which the gain holds, then graphics again);
       ``core_reset`` (first composed frame after bypass)

The plan kept one rule that was questioned: the curve entry count is set from the trial synthesis
count, within 32 to 64. Every entry is a curve segment that the three stages use, and the block plan
states each standard curve's error at the chosen count.

Release 1.2
===========

The start-of-frame interrupt of release 1.2 (block plan, section Register map, and *Jialing-HOC
interface specification*, section Start of frame) was reviewed in the same way, against the block as
released in 1.1 and the metal-only change that carries it. Bench runs with ``+frame_start`` hold the
release 1.2 cases, and run on the patched RTL and, in sign-off's gate simulation, on the patched
layout's netlist. The ``eco12-*`` targets and the ECO sign-off named below are those of the release 1.2
commit. From release 1.3 on, the change is part of the RTL and the bench runs hold it on main.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``SDFHx1`` has no reset or enable pin, so the D nets of ``irq_level`` and ``reg_rdata`` already
       carry the reset gating and the load multiplexer. A new term ORed at D loads ``irq_level`` with 1
       during a core reset in the cycle after a boundary, and makes a ``STATUS`` read whose first cycle
       is a boundary return bit 5 as 1.
     - high
     - The ``irq_level`` term joins ahead of the reset gating, on the AOI21's A2 input. The read term
       carries the read's own load enable (``read_start``), since synthesis merged the read multiplexer
       and the load enable into one OAI22 and no net holds the local read data alone.
     - ``equiv`` of the ECO sign-off (patched layout against the resynthesized patched RTL);
       ``ahb +frame_start`` (``STATUS`` read swept over ``BOUNDARY``), ``reset_sweep +frame_start``
       (core reset swept over the cycles after a boundary), on RTL and in gate simulation
   * - E2
     - With four joins only, ``IRQ_ENABLE`` bit 5 could never be written, a core reset left both bits
       set, and bit 5 would read at every offset.
     - high
     - The ECO stage finds every join (boundary decode, reset, ``scan_mode``, the write strobe, write
       data bit 5, the ``STATUS`` and ``IRQ_ENABLE`` address decodes, the read's load enable, the
       ``irq_level`` term and the read data's D net) from 1.1 register and port names before it draws,
       and fails on any that is missing or not the cell it was drawn for. The two register write
       strobes are single nets in 1.1, but their nets could not be routed again clean of their
       neighbours, so the patch builds both from the decodes and the write strobe, with two spare NOR2s.
     - ECO stage (``make eco12-patch``, joins table); ``ahb +frame_start`` (``IRQ_ENABLE`` bit 5 read
       back, bit 5 at all 384 offsets), ``reset_sweep +frame_start`` (core reset with both bits set)
   * - E3
     - Software written for 1.1 sees ``STATUS`` read 0x21 where 1.1 read 0x01, and a driver that
       writes all ones to ``IRQ_ENABLE`` and clears bits 4:0 has ``irq`` held high.
     - low
     - The bit behaves as the other status bits. The integration notes give both cases and the
       read-back of ``IRQ_ENABLE`` bit 5 that tells 1.2 from 1.1.
     - ``ahb +frame_start`` (the 1.1-style driver sequence)
   * - E4
     - The island nearest the register bridge is on ``fabric_clk``, so its flops would sample
       ``gain_load`` unsynchronized, and moving them to ``core_clk`` breaks the frozen clock tree.
     - low
     - The patch uses island 24, two units on ``core_clk`` among the register logic. The ECO stage
       fails if the island's flops are on another clock.
     - ``crossings`` and ``frozen`` of the ECO sign-off; the spare map of 1.2
       (``views_1_2/jialing_hoc.spares.csv``) naming the used spares
   * - E5
     - The spare flops are on no chain, so in scan mode the new bits run free and can hold
       ``irq_level`` at 1 in capture.
     - low
     - ``scan_mode`` holds both new flops at 0 (a NOR2 of reset and ``scan_mode`` gates both next
       states).
     - ``make eco12-xcheck`` (four-state check of the patched netlist with ``scan_mode`` at 0 and
       at 1; ``make eco12-xcheck-scan-mode-cut`` fails on a copy without the term); ``make
       eco12-scan-sim`` (shift through the eight chains of the patched layout)

Release 1.3 power recovery
==========================

The plan for release 1.3, a new layout of the release 1.2 function that recovers power while the SoC's
top level takes it without change, was reviewed once by reading, against the block as released in
1.2. A row whose last column names a run that has not yet passed is marked *open*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan took the SRAMs' 30.8 mW as fixed and all 0.94 mW of leakage as the cells'. In fact
       15.0 mW is the specification's 3 mW a macro, 15.1 mW the views' energy on every edge of the
       ungated SRAM clocks and 0.64 mW the views' leakage, so the cells leak about 0.30 mW, and gating
       the SRAM clocks alone would meet the total on a typical-only estimate.
     - high
     - The SRAM clocks are gated by their chip enables, and their saving is counted apart. The
       targets add the cells' power (``power_mw - macro_power_mw`` at most 27.2 mW) and keep the
       leakage target, which halves the cells' leakage.
     - the goals in ``signoff/jialing_hoc.toml``; the breakdown by unit and class of 1.2 (run P23:
       SRAM clock pins 15.13 mW, cell leakage 0.30 mW) and of 1.3 (*open*)
   * - W2
     - Only the bench sources were to be locked, so the power corner or the workload's scenario,
       vectors and run list could change, and power at SS would read about 57 mW on the same layout.
     - high
     - The locked limits fix power to ``func`` at TT, and the lock holds the run list, the scenarios
       and the workload's vectors with the bench.
     - ``signoff run --only lock`` in CI; the workload's length (50,606 cycles) beside the power
       figures in the 1.2 against 1.3 table (*open*)
   * - W3
     - The top delivers each clock earlier by our mean insertion. A tree with a level less reaches
       the output registers 15 to 20 ps earlier at FF, and hold at the encoder's inputs loses it.
     - high
     - Each clock's mean arrival stays within 5 ps of 1.2's at SS, TT and FF, the trunk makes up the
       difference, and no port's timing in the Liberty views gets worse than 1.2's by more than 2 ps.
     - the layout check's mean arrival against the 1.2 baseline (``make
       layout-check-baseline-shifted`` fails on a shifted one); ``make views-release-check``
       (``make views-release-check-broken`` fails on five planted faults) on the 1.3 views (*open*)
   * - W4
     - Without the balance buffers the ungated registers, every port register among them, arrive
       about 65 ps early, past the 44.5 ps port skew limit, and output hold at FF loses about 40 ps.
     - medium
     - The balance step stays, and every tree trial is judged on port skew and output hold at FF as
       well as on power.
     - sign-off ``clocks`` (port skew) and output hold at FF on each trial's record (*open*)
   * - W5
     - Sign-off counts no hold buffers, and its ``clock_skew_ns`` (72.2 ps on 1.2) measures otherwise
       than the layout check's 76.8 ps, so goals on them could not run or would compare unlike
       figures.
     - medium
     - Goals cover sign-off's power and area figures only. The layout check measures skew at SS,
       hold buffers and mean arrival against a 1.2 baseline that it wrote itself, and a miss is
       listed under a key without a colon.
     - ``make layout-check`` on the 1.2 final layout (run P23: skew and hold buffers fail there, the
       means pass) and on 1.3 (*open*); ``make layout-check-baseline-shifted``
