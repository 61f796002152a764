===================================
Jialing-HOC interface specification
===================================

This document says what is seen at the ports and registers of ``jialing_hoc``, fully enough to verify
the block from outside. The function of each pixel, the register map and the frame sequence are in
*Jialing-HOC block plan*. Times are in cycles of the clock named for each port.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - During and after reset of its domain
   * - ``core_clk``, ``fabric_clk``
     - in
     - 1
     -
     - must run during either reset
   * - ``core_rst_n``, ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - active low, at least 20 ns
   * - ``s_video_tdata``, ``s_video_tvalid``, ``s_video_tuser``, ``s_video_tlast``
     - in
     - 36, 1, 1, 1
     - ``core_clk``
     - ignored while ``s_video_tready`` is 0
   * - ``s_video_tready``
     - out
     - 1
     - ``core_clk``
     - 0
   * - ``s_gfx_tdata``, ``s_gfx_tvalid``, ``s_gfx_tuser``, ``s_gfx_tlast``
     - in
     - 128, 1, 1, 1
     - ``core_clk``
     - ignored while ``s_gfx_tready`` is 0
   * - ``s_gfx_tready``
     - out
     - 1
     - ``core_clk``
     - 0, and 0 while ``BYPASS`` is in force
   * - ``m_video_tdata``, ``m_video_tvalid``, ``m_video_tuser``, ``m_video_tlast``
     - out
     - 36, 1, 1, 1
     - ``core_clk``
     - ``m_video_tvalid`` is 0
   * - ``m_video_tready``
     - in
     - 1
     - ``core_clk``
     - ignored while ``m_video_tvalid`` is 0
   * - ``ahb_*`` inputs
     - in
     -
     - ``fabric_clk``
     - ignored during a fabric reset
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1, 1
     - ``fabric_clk``
     - 1 and 0 (ready, OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - 0 outside a read's last data-phase cycle
   * - ``irq``
     - out
     - 1
     - ``fabric_clk``
     - 0
   * - ``scan_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 8
     - shift clock
     - 0 in functional use
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - chain outputs; 0 in the RTL, before the chains are stitched

Every output is driven from a register, or from a register ANDed with the synchronized reset of its
domain. No input reaches an output through logic alone.

Video input
===========

``s_video_*`` is an AXI4-Stream receiver with one pixel a beat, ``s_video_tuser`` on the first beat of
a frame and ``s_video_tlast`` on the last beat of each line. A beat is taken at a rising edge of
``core_clk`` where ``s_video_tvalid`` and ``s_video_tready`` are both 1. ``s_video_tready`` is a register
output, so it never depends on ``s_video_tvalid`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - State of the block
     - ``s_video_tready``
   * - running a frame, output FIFO has room for every beat in flight
     - 1
   * - after the beat that ends line ``FRAME_HEIGHT - 1``, until the gain unit is done
     - 0
   * - waiting for a start of frame, beat presented without ``s_video_tuser``
     - 1 for one cycle within three cycles, and the beat is dropped (``STATUS.DROPPED``)
   * - waiting for a start of frame, beat presented with ``s_video_tuser``
     - 0 until the graphics queue is full or 32 cycles have passed, and not before the output FIFO has
       room for every beat in flight, then 1 (in ``BYPASS``, 1 within four cycles)
   * - core domain in reset
     - 0

With ``m_video_tready`` held at 1 and a source that is always valid, the block takes one beat every cycle
from the start-of-frame beat to the end of the frame.

A line has at most 4,096 pixels. In a frame that is composed with graphics, every video line has a
multiple of four pixels, as every graphics line has, because a graphics line is a whole number of words.

Graphics input
==============

``s_gfx_*`` is an AXI4-Stream receiver of 128-bit words, four pixels each, pixel ``n`` in bits
``32n+31:32n``. A pixel holds R, G, B and alpha in its bytes 0 to 3. ``s_gfx_tuser`` marks the first word
of a graphics frame and ``s_gfx_tlast`` the last word of each graphics line, which has at most 4,096
pixels (1,024 words). The graphics frame is expected to have the video's
size: ``FRAME_HEIGHT`` lines of as many pixels as the video lines. Other sizes are accepted and give
transparent pixels where the graphics are missing.

``s_gfx_tready`` is a register output. It is 1 while the line buffer ring, its skid buffer and the
marker FIFO have room, and 0 in ``BYPASS`` and during a core reset. Entering ``BYPASS`` empties the line
buffer and the graphics queue, so graphics taken before a ``BYPASS`` frame are discarded. The fetch
engine can send a graphics
frame ahead of the video. The ring holds 1,024 words, so it can run up to one 3,840-pixel line and 64
words ahead.

Video output
============

``m_video_*`` is an AXI4-Stream transmitter. Each taken video beat leaves as one output beat, in order,
with its ``tuser`` and ``tlast``. Dropped beats do not leave. With ``m_video_tready`` at 1 the output beat
of a beat taken at edge t is transferred at edge t + 13. When the encoder holds ``m_video_tready`` low,
the beats wait in the 16-entry output FIFO and the block stops taking input before the FIFO can
overflow, so no beat is lost and the latency grows by the cycles withheld. ``m_video_tdata`` and the
flags hold their value while ``m_video_tvalid`` is 1 and ``m_video_tready`` is 0.

AHB-Lite slave
==============

The slave is selected by ``ahb_hsel`` and decodes ``ahb_haddr[11:0]``. A transfer starts in an address
phase where ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are 1. Its data phase follows, and write
data are taken in the first data-phase cycle. IDLE and BUSY transfers get a zero-wait OKAY.
``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 whenever no transfer of this slave is in its data phase.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response
   * - ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not 0
     - ERROR, two cycles, no effect
   * - any access while the core domain is in reset
     - ERROR, two cycles, no effect
   * - register read or write
     - OKAY after 5 to 8 wait states
   * - statistics window read
     - OKAY after the wait states above plus any cycles that the statistics writer and the gain unit
       keep the SRAM, at most about 600 ``core_clk`` cycles

The ERROR response is the AHB-Lite two-cycle response: ``ahb_hresp`` is 1 with ``ahb_hreadyout`` 0 in
the first cycle and with ``ahb_hreadyout`` 1 in the second. ``ahb_hrdata`` is valid in the cycle where a
read ends with ``ahb_hreadyout`` 1 and OKAY.

``irq`` is a register in the fabric domain. It is 1 while any ``STATUS`` bit enabled in ``IRQ_ENABLE`` is
set, two to four ``fabric_clk`` cycles after the change in the core. In release 1.2 that covers bits 5:0,
and in release 1.1 bits 4:0.

Start of frame
--------------

Release 1.2 adds ``STATUS.FRAME_START`` (bit 5) and its enable, ``IRQ_ENABLE`` bit 5. Release 1.1 has
neither, and there both bits read 0 and ignore writes. The bit is set on the ``core_clk`` edge that ends
the one-cycle ``BOUNDARY`` of every normal boundary, the edge that also sets ``COMMIT_APPLIED`` when a
commit was pending, so it is set before the start-of-frame beat is taken. It is set in ``BYPASS`` too,
whatever ``IRQ_ENABLE`` holds. An early start of frame does not set it. Writing 1 to ``STATUS`` bit 5
clears it, and writing 0 leaves it. ``IRQ_ENABLE`` bit 5 is read and written like bits 4:0. Resets
and ``scan_mode`` act on both bits as the table below gives.

For example, with ``IRQ_ENABLE`` at 0x20 and the other bits of ``STATUS`` clear, a start-of-frame beat
presented in ``WAIT`` sets the bit, and ``irq`` rises two to four ``fabric_clk`` cycles later. A write
of 0x20 to ``STATUS`` clears the bit, and ``irq`` falls in the same way. A driver that clears ``STATUS``
with 0x1F leaves the bit set.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Line buffer write and read on one bank in one cycle
     - The read takes the bank. The write waits in the skid buffer and is written in a later cycle, in
       order. The reader never reads a word that has not reached its bank. At the ports this shows only
       as ``s_gfx_tready`` falling when the skid buffer is full.
   * - Statistics writer, gain unit and an AHB-Lite statistics read on the statistics SRAM
     - The writer has the SRAM first, then the gain unit, then the read. A read waits, with wait states,
       until a cycle is free. It returns the entry of the bank of the frame finished last at the cycle
       in which it takes the SRAM.
   * - AHB-Lite write to a per-frame register or curve entry in the cycle of the copy at start of frame
     - The copy takes the shadow as it was before the write. The write stands in the shadow and applies
       at the next commit.
   * - ``COMMIT`` written in the cycle of a normal boundary
     - The boundary acts on the pending flag as it was before the write. If a commit was pending it is
       applied and the flag stays set for the next boundary. If none was, nothing is copied and the flag
       is set.
   * - ``COMMIT`` written while a frame is running
     - Applied at the next normal boundary. An early start of frame leaves it pending.
   * - ``STATUS`` bit cleared in the cycle in which its event happens
     - The bit stays set.
   * - ``STATUS.FRAME_START`` cleared by a write performed in the ``BOUNDARY`` cycle
     - The bit stays set, and a later write of 1 clears it.
   * - ``STATUS`` read performed in the ``BOUNDARY`` cycle
     - The read returns ``STATUS`` as it was before the boundary: ``FRAME_START`` and
       ``COMMIT_APPLIED`` read as they were, 0 if they were clear. A read performed after that cycle
       returns them set.
   * - Core reset that reaches the core in the cycle after ``BOUNDARY``, with ``FRAME_START`` enabled
     - Both bits clear and the interrupt level is loaded with 0, so ``irq`` does not rise for that
       boundary (and falls if another enabled bit had raised it).
   * - Core reset with ``FRAME_START`` and ``IRQ_ENABLE`` bit 5 both set
     - Both read 0 after the reset, and ``irq`` falls.
   * - Fabric reset alone with ``FRAME_START`` or ``IRQ_ENABLE`` bit 5 set
     - Both keep their values. ``irq`` is 0 during the fabric reset and follows ``STATUS`` and
       ``IRQ_ENABLE`` again after it.
   * - Boundary or ``IRQ_ENABLE`` write while ``scan_mode`` is 1
     - ``FRAME_START`` and ``IRQ_ENABLE`` bit 5 stay 0, and they are still 0 when ``scan_mode``
       returns to 0.
   * - ``UNDERFLOW_COUNT`` written in a cycle with an underflow
     - The count becomes 1.
   * - Any access while the core domain is in reset
     - ERROR, no effect. An access that waits when the core reset begins ends with ERROR, and may or
       may not have been performed.
   * - Access in the first cycle after the core reset ends
     - Performed as normal once the fabric sees the core out of reset, up to three ``fabric_clk`` cycles
       after the core's synchronizer releases. An access before that gets ERROR.
   * - Fabric reset during an access
     - The access may or may not have been performed. The core drops an access whose request falls
       before it is performed, and the first access after the reset is performed and answered by its
       own acknowledge.
   * - Access in the first cycle after the fabric reset ends
     - Performed as normal.
   * - Non-word or unaligned access
     - ERROR, no effect.
   * - Read of an offset not in the map
     - OKAY, 0.

Resets
======

Each reset input reaches its domain through a two-stage synchronizer on the domain's clock. After the
reset input rises, the second stage rises on the second rising edge, and the domain's logic acts on its
inputs from the third rising edge, which is the first cycle after the reset. Up to the second edge the
inputs are ignored and ``ahb_hreadyout`` stays 1, so an AHB-Lite master must not start a transfer in the
first two ``fabric_clk`` cycles after ``fabric_rst_n`` rises. For example, a video beat presented on the
third ``core_clk`` edge after ``core_rst_n`` rises is seen, and a transfer whose address phase is taken
on the third ``fabric_clk`` edge after ``fabric_rst_n`` rises is answered normally.

After a reset input falls, the domain's logic acts on its inputs up to the second rising edge of its
clock and is in reset from the third. The ready and valid outputs of the core domain are 0 from the
third rising edge of ``core_clk`` after ``core_rst_n`` falls, and the ``ahb_*`` inputs are ignored from
the third rising edge of ``fabric_clk`` after ``fabric_rst_n`` falls.

A core reset alone ends the frame in progress. Beats in flight, graphics in the line buffer and queue,
statistics in progress, the pending gain and a pending commit are lost, and every register returns to
its reset value, so the block comes back in ``BYPASS`` waiting for a start of frame. The fabric domain
goes on, and its accesses get ERROR until it sees the core out of reset.

A fabric reset alone returns the AHB-Lite slave to idle. The core goes on composing video, its
registers keep their values, and an access that the core was waiting to perform is dropped.

Both resets together return the whole block to its reset state. Each reset must last at least 20 ns
(8 ``fabric_clk`` and 22.5 ``core_clk`` cycles) with both clocks running.
