======================
Jialing-HOC block plan
======================

Jialing-HOC composes a graphics plane over HDR video on the display path of a 4K set-top SoC. Video
arrives as 12-bit PQ R'G'B' 4:4:4, graphics as premultiplied 8-bit sRGB RGBA from the fetch engine, and
the block blends the two in 20-bit linear light and re-encodes the result to 12-bit PQ for the display
encoder. It takes and gives one pixel per ``core_clk`` cycle at 1.125 GHz, which covers 2160p120 with
reduced blanking, and the latency from video input to output is fixed at 13 cycles.

The block is one flat ASAP7 hard macro, ``jialing_hoc``, which is also its only sign-off level. This
document is the specification: the function and numerics below are bit-exact, and the reference model
in ``model/`` follows them. What is seen at the ports and registers, and the outcome wherever requests
meet, is in *Jialing-HOC interface specification*.

.. contents::
   :local:
   :depth: 1

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 889 ps (1.125 GHz)
     - everything but the AHB-Lite front end
   * - ``fabric_clk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - AHB-Lite slave, the fabric half of the register bridge, ``irq``

Both clocks run at their rated periods, in any phase relation.

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift``, both clock ports
carry the tester's 10 ns shift clock, ``scan_mode`` is 1 and ``scan_en`` is a timed input on that clock.
Capture runs at functional speed and is covered by ``func`` timing. In ``shift`` the functional ports
keep their ``func`` budgets, and ``scan_in``, ``scan_out`` and ``scan_en`` have 4 ns of the 10 ns shift
period outside the block at each end.

Each domain has an asynchronous active-low reset, ``core_rst_n`` and ``fabric_rst_n``. Each goes
through a two-stage synchronizer (``hoc_reset_sync``), and every other flop uses the synchronized reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. The synchronizer's flops are plain
flops that sample the raw reset level, so a reset is asserted and released on the domain's own clock. In
scan mode the synchronized reset is held inactive. Datapath registers, curve storage, queue and FIFO
storage and the SRAMs are not reset.

The minimum reset length is 20 ns for either reset, alone or together, which spans 8 ``fabric_clk``
cycles and 22.5 ``core_clk`` cycles. The synchronizer needs three edges to assert its output, and the longest
handshake that a reset must clear is the register bridge, whose request and acknowledge each take up to
three edges of the receiving clock to cross. Both clocks must run during a reset.

Ready outputs are their register ANDed with the synchronized reset, so no beat is taken in the cycle in
which the reset reaches the logic. While the core domain is in reset, ``s_video_tready``,
``s_gfx_tready`` and ``m_video_tvalid`` are 0 and AHB-Lite accesses get an ERROR response.

Numeric conventions
===================

All arithmetic is unsigned fixed point. Two operations recur:

* ``rhu(n / 2^k)`` is round-half-up: ``floor((n + 2^(k-1)) / 2^k)``, done in hardware as an add of the
  half and a right shift.
* ``sat_w(n)`` is ``min(n, 2^w - 1)``.

Linear light is 20 bits with full scale (1,048,575) at the PQ peak of 10,000 cd/m2. PQ codes are 12 bits.
Graphics components and alpha are 8 bits.

Data path
=========

Normal operation
----------------

A video beat carries R in bits 11:0, G in 23:12 and B in 35:24. Each component is converted to linear
light by the PQ-to-linear curve (curve stage ``PQ``). The graphics pixel of the same position is
linearized by the sRGB curve (stage ``LINEAR``), converted from BT.709 to BT.2020 primaries by a 3x3
matrix and scaled by the frame's graphics gain. The two are blended in linear light as g + v(1 - a) and
the sum is encoded back to PQ (stage ``ENCODE``). With ``BYPASS`` set the video goes to the output
unchanged.

For one pixel, with ``v`` the video's linear components, ``c`` the graphics' premultiplied components
and ``a`` its alpha:

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
   * - Video linear
     - ``v_i = curve(PQ, code_i)``, 20 bits
   * - Graphics linear
     - ``l_i = curve(LINEAR, c_i)``, 20 bits
   * - Matrix
     - ``m_i = sat_20(rhu((C_i0 l_0 + C_i1 l_1 + C_i2 l_2) / 2^13))``
   * - Gain
     - ``g_i = sat_20(rhu(m_i GAIN / 2^12))``
   * - Video weight
     - ``q_i = rhu2(v_i (255 - a) / 255)``, 20 bits
   * - Blend
     - ``o_i = sat_20(g_i + q_i)``
   * - Encode
     - ``out_i = curve(ENCODE, o_i)``, 12 bits

``rhu2(n / 255)`` is round-half-up of a division by 255: ``floor((2n + 255) / 510)``. The hardware
computes it as a multiply by a reciprocal, and the result must equal this definition for every n below
``2^20 x 255``. Graphics components are premultiplied in the sRGB domain, and the block linearizes them
as they come. A pixel with no graphics is blended with ``a = 0`` and ``g = 0``, so ``o = v`` exactly.

Matrix coefficients ``C_ij`` are 14-bit unsigned with 13 fraction bits (0 to 1.99988). The graphics gain
``GAIN`` is 16-bit unsigned with 12 fraction bits (0 to 15.9998), where 1.0 takes sRGB white to the level
set by the ``LINEAR`` curve (203 cd/m2 with the standard tables).

Curve stages
------------

The curve file holds ``CURVE_ENTRIES`` entries of 24 bits in one pool. Each of the three stages has a
start entry ``S`` (6 bits) and a segment shift ``k`` (4 bits), set in its ``STAGE_*`` register. A stage
turns its input ``x`` into a segment number ``seg`` and an 8-bit fraction ``f``, reads entry
``min(S + seg, CURVE_ENTRIES - 1)`` and interpolates.

Uniform segments (``LINEAR`` with 8-bit input, ``PQ`` with 12-bit input)
   ``seg = x >> k`` and ``f`` is the ``k`` bits below, scaled to 8 bits: for ``k >= 8``,
   ``f = (x >> (k - 8)) mod 256``, and for ``k < 8``, ``f = (x mod 2^k) << (8 - k)``. ``k`` ranges
   from 0 to the input width. Values of ``k`` above the input width act as the input width.

Octave segments (``ENCODE`` with 20-bit input)
   The segments follow the leading one. For ``x < 2``, ``seg = 0`` and ``f = (x mod 2) << 7``. Otherwise
   let ``p`` be the position of the leading one (1 to 19) and let the bits below it, left-aligned, be
   ``m`` (19 bits, ``m = (x << (19 - p)) mod 2^19``). With ``h = min(k, 2)`` sub-segment bits,
   ``sub = m >> (19 - h)``, ``f = (m >> (11 - h)) mod 256`` and ``seg = ((p - 1) << h) + sub + 1``.
   The stage therefore uses ``1 + 19 x 2^h`` entries.

An entry holds a 4-bit exponent ``e`` (bits 23:20), a 12-bit base mantissa ``b`` (bits 19:8) and an
8-bit slope mantissa ``s`` (bits 7:0). Both are scaled by the exponent, and the slope is the rise over
the whole segment:

   ``curve = sat_w(rhu(((b << 8) + s f) << e / 2^12))``

with ``w = 20`` for ``LINEAR`` and ``PQ`` and ``w = 12`` for ``ENCODE``. The base is therefore
``b 2^(e-4)`` and the rise ``s 2^(e-4)`` output units, so one format holds the dark end of the PQ curve,
where the slope is below 1/16 of a code, and its top segment, whose base needs 20 bits. The interpolator
forms ``s f`` and shifts both terms by ``e`` in one stage, and adds, rounds and saturates in the next.

Standard curves and their error
-------------------------------

The model generates the standard tables (``model/curves.py``): the sRGB EOTF scaled so that code 255
gives 203 cd/m2, the PQ EOTF (SMPTE ST 2084) and the PQ inverse EOTF. Each entry is fitted to the
curve's value at the segment start and its rise to the next segment start, with the smallest exponent
whose mantissas fit. The last segment of a stage takes its rise from the curve's formula one segment
past the top. The three standard curves need at least 40 entries, because the top PQ segment's rise
does not fit the largest exponent of a smaller pool's coarser segments. The reset values of the
``STAGE_*`` registers are the standard allocation for the design's ``CURVE_ENTRIES``, which is 40:
``LINEAR`` has 4 segments, ``PQ`` 16 and ``ENCODE`` 20, from entries 0, 4 and 20. With more entries
the standard allocation gives the spares to ``PQ`` first (32 segments from 56 entries) and then to
``LINEAR`` (8 segments from 44 entries, or from 60 with the finer ``PQ``), and each stage starts where
the one before it ends. The allocation at the chosen ``CURVE_ENTRIES`` and the worst error over every input
code are in the table below, which ``model/curves.py --report`` prints.

.. include:: curve_errors.rst

Pipeline
--------

The video pipeline never stalls. A beat taken at a rising edge is in V0 after that edge, and in V12
twelve edges later. V12 is the head of the 16-entry output FIFO, so with ``m_video_tready`` high the beat
leaves on the 13th edge after it was taken.

.. list-table::
   :header-rows: 1

   * - Stage
     - Video path
     - Module
   * - V0
     - input register with position tags (x, y, frame tag, start of frame, end of line)
     - ``hoc_video_path``
   * - V1
     - ``PQ`` segment number and fraction for R, G and B
     - ``hoc_curve_interp``
   * - V2
     - curve file read, from registered index to registered entry
     - ``hoc_curve_file``
   * - V3
     - slope times fraction, both terms shifted by the exponent
     - ``hoc_curve_interp``
   * - V4
     - add, round, saturate to 20 bits; graphics pixel taken from the queue
     - ``hoc_curve_interp``, ``hoc_gfx_queue``
   * - V5
     - ``v (255 - a)``
     - ``hoc_blend``
   * - V6
     - division by 255 as a multiply by its reciprocal, round
     - ``hoc_blend``
   * - V7
     - ``g + v(1 - a)``, saturate
     - ``hoc_blend``
   * - V8
     - ``ENCODE`` segment number from the leading one
     - ``hoc_curve_interp``
   * - V9
     - curve file read
     - ``hoc_curve_file``
   * - V10
     - slope times fraction, shifted
     - ``hoc_curve_interp``
   * - V11
     - add, round, saturate to 12 bits
     - ``hoc_curve_interp``
   * - V12
     - output register, head of the output FIFO
     - ``hoc_out_fifo``

The graphics path runs beside it at one pixel per cycle, decoupled by the graphics queue:

.. list-table::
   :header-rows: 1

   * - Stage
     - Graphics path
   * - G0
     - reader issues the line buffer read (one word every four cycles) or advances to the next pixel
   * - G1
     - SRAM read data arrive; pixel select
   * - G2
     - pixel register with position tags
   * - G3 to G6
     - ``LINEAR`` curve: segment, read, multiply, add
   * - G7
     - matrix partial products, carry-save adders (42 rows to 6)
   * - G8
     - carry-save adders to a sum and a carry word
   * - G9
     - matrix add, round, saturate
   * - G10
     - gain partial products and carry-save adders
   * - G11
     - gain add, round, saturate; written to the graphics queue

The counts of graphics stages are the implementation's, and nothing outside the graphics path depends
on them. The data registers of each stage, port registers aside, are clock gated on the stage's valid
bit. Valid bits, frame markers and other control flops are not gated.

Graphics queue and alignment
----------------------------

Every graphics pixel carries its position (line ``y``, pixel ``x``, 12 bits each) and a frame tag (one
bit). Every video pixel carries the same tags. The queue holds 16 processed pixels (three 20-bit
components, alpha and the tags). The reader issues a pixel only when the queue has a credit for it,
counting the pixels in flight. In the cycle in which a video pixel enters V4, the queue head is compared
with it:

.. list-table::
   :header-rows: 1

   * - Head against video pixel
     - Action
   * - same frame tag, same (y, x)
     - blend with the head, pop it
   * - other frame tag, or earlier (y, x)
     - blend with a transparent pixel, drop the head (it can no longer be used)
   * - later (y, x)
     - blend with a transparent pixel, keep the head
   * - queue empty
     - blend with a transparent pixel

Each transparent blend outside ``BYPASS`` is an underflow: it sets ``STATUS.UNDERFLOW`` and counts in
``UNDERFLOW_COUNT``. The reader compares its own position with the position of the video pixel in V0 and
skips pixels that can no longer reach V4 in time, a whole word (four pixels) per cycle without reading
it, so a lag closes instead of carrying on to the end of the frame. A reader whose line is behind the
video's skips words to the end of its line. At each graphics end of line it goes on with line ``y + 1``
at ``x = 0``.

The fetch engine is expected to send one graphics frame for each video frame. A graphics frame whose
start arrives while the reader is still looking for one after a release is taken for the video frame in
progress, as long as that frame's last beat has not been taken, and its lines meet the video lines of the
same number, since the reader skips the lines that the video has passed. A start that arrives after the
last beat, such as that of a graphics frame sent ahead while the block waits for the next start of
frame, is left for the next release. So one graphics frame that is absent or late costs at most the
frame in progress.

In the implementation the reader skips a word when its first pixel is less than 16 positions ahead of
the next video pixel on the same line, and a reader whose line is behind jumps a whole marker (to the
end of its line, or to the next start of frame after a release) in one cycle. The reader counts the
starts of frame that have arrived at the graphics input and that it has not yet taken or passed, and
keeps how many of them had arrived by the video frame's last beat: once that beat is taken, it takes or
passes only those, however many markers it still has to pass before it meets them. At a release the whole
queue is emptied. At an early start the queue keeps its old-frame entries until the first video pixel
of the new frame reaches the compare, so the old frame's last pixels still in V1 to V3 meet their
graphics, and then drops all of them at once. Pixels that the reader issued for the old frame tag are
dropped when they arrive. So are all pixels between the reader and the queue at a release or an early
start, whatever their tag, because the one-bit tag has its old value again after two starts.

Which pixels around a lag are blended transparent depends on timing. The specification guarantees that
every output pixel is either the pixel composed with its own graphics pixel or the video pixel composed
with a transparent one, that a graphics pixel is never blended at another position, and that once the
graphics are ahead of the video again every pixel from 64 positions later on the same line is composed
with its own graphics pixel.

Line buffer
-----------

Four ``fakeram_256x128`` banks form a ring of 1,024 words (4,096 pixels). Word ``w`` of the ring is in
bank ``w mod 4`` at address ``w >> 2``. A graphics word holds four pixels, pixel 0 in bits 31:0, each with
R, G, B and alpha in its bytes 0 to 3. The writer writes every accepted word at the next ring
position. The reader reads one word every four cycles. When a write and a read meet on one bank in one
cycle, the read wins and the write waits in a two-entry skid buffer, which keeps ``s_gfx_tready``
registered. A word counts as readable only once it is in its bank.

The start of frame and end of line markers of the graphics stream are kept beside the ring in an
8-entry marker FIFO, each entry holding a word's ring position and its two marker bits. The writer stops
taking words while the marker FIFO is full. The reader knows from the markers where each graphics line
ends and where a graphics frame starts. It never reads past a start-of-frame word until the frame
sequence releases it for a new frame.

Curve file
----------

The curve file (``hoc_curve_file``) holds a shadow copy and an active copy of ``CURVE_ENTRIES`` entries,
both in the core domain and not reset. AHB-Lite writes go to the shadow, one entry a write, and reads
return the shadow. On ``commit_apply`` the whole shadow is copied to the active copy in one cycle; the
active copy is clock gated by that copy enable, and each shadow entry by its write. Nine read ports
(``LINEAR`` R, G, B, ``PQ`` R, G, B, ``ENCODE`` R, G, B) each take a registered 6-bit index and give a
registered 24-bit entry one cycle later. Entries above ``CURVE_ENTRIES - 1`` are never read, because
the interpolators saturate the index.

The file is laid out in 24 bit slices, each holding one bit of every entry and its nine multiplexer
trees, so that the wiring of a multiplexer stays inside its slice and only indices and results cross.
The placer spreads each slice over the file, so a shadow-entry or read-port gate, which clocks one
flop in every slice, would drive a net across the whole file. The clock tree stage therefore copies
each gate by location, so that no copy drives registers more than 30 um apart.

``make curve-file-report`` gives the file's figures on the final layout with extracted parasitics at
the slow corner (run P21, the signed-off layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, its clock gates and their copies included
     - 13,012 (2136 registers, 470 clock gates, 397 of them copies)
   * - area
     - 2080.9 um2
   * - SLVT
     - 2258 cells (17.4%), 258.1 um2 (12.4% of the area)
   * - worst read path, from the registered segment address to the registered base and slope
     - +25.4 ps at SS, from ``u_video_path/g_component[0].u_pq_segment/index_q[0]$_SDFF_PN1_/QN`` to ``u_curve_file/g_slice[16].g_port[3].read_q$_DFF_P_/D``

The placed trial of run P2 gave 1,930.6 um2 and +70.7 ps with placement estimates and ideal clocks.

Statistics and gain
===================

Statistics
----------

Luminance is taken at V4 from the video's linear components with the BT.2020 weights in 1/1024:
``Y = (269 R + 694 G + 61 B + 512) >> 10`` (20 bits). The frame is divided into a grid of 16 x 8 regions,
``col = min(x / REGION_W, 15)`` and ``row = min(y / REGION_H, 7)``, so the last column and row take any
remainder. Each region keeps its maximum luminance (20 bits), the sum of its luminance (36 bits, enough
for 64,800 pixels of 20 bits) and a covered flag, set when a pixel of the region was blended with a
graphics alpha above zero. ``REGION_W`` must be at least 4.

The entries are in one ``fakeram_256x64`` at address ``{bank, row, col}``, with the maximum in bits
19:0, the sum in bits 55:20 and the covered flag in bit 56. The sum wraps modulo 2^36, which no region of
up to 65,536 pixels reaches. One bank is shown in the ``STATS`` window and read by the gain unit, and a
frame writes the other. At the end of each normal frame outside ``BYPASS``, once the statistics have
drained, the window switches to the bank just written and ``STATS_ROWS`` takes that frame's row flags.
So after ``STATUS.FRAME_DONE`` the window holds the frame that has just ended, until the next frame ends.
Entries of regions that the frame did not write hold older values.

Each line accumulates the maximum, sum and covered flag of its segment in a region column and, at each
region boundary and at the end of the line, adds them to the entry by read-modify-write (a read, then a
write three cycles later, and a new one can start every second cycle). A frame's first write to a region writes without reading, so no clearing pass is
needed. 128 region-written flags, cleared at each start of frame, record which regions the frame has
written, and a row-written flag is the OR of its row's 16 region flags. Every segment but a line's last
has at least ``REGION_W`` pixels, so with ``REGION_W`` of 4 or more and lines of at least 4 pixels the
writer keeps up and no segment is lost. Shorter lines leave the statistics undefined.

At an early start the segment in progress is discarded, and the new frame writes the same bank again
from its start, with its region flags cleared. In ``BYPASS`` the statistics are idle: nothing is written,
and the window and ``STATS_ROWS`` do not change.

Gain unit
---------

At the end of each normal frame, once the statistics have drained, the gain unit reads the 128 entries
of the bank just written whose region-written flag is set, and takes the largest sum among covered
regions. If there is none, the filter state and the pending gain are held. Otherwise:

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
   * - Mean
     - ``mean = sat_20(rhu(maxsum GAIN_RECIP / 2^24))``
   * - Gain curve
     - ``i = mean >> 17``, ``f = mean mod 2^17``, ``t = rhu((K_i (2^17 - f) + K_(i+1) f) / 2^17)``
   * - Filter
     - ``state = rhu((state (256 - A) + (t << 8) A) / 2^8)``
   * - Pending gain
     - ``pending = sat_16(rhu(state / 2^8))``

Because ``GAIN_RECIP`` is the same for every region, the largest sum gives the largest mean. ``K_0`` to
``K_8`` are the nine knots of the 8-segment gain curve (``GAIN_KNOT*``, 16 bits, 12 fraction bits),
``A`` is ``GAIN_FILTER`` (9 bits, 0 to 256, where 256 follows the curve at once and 0 holds the state)
and ``state`` has 24 bits with 20 fraction bits. The state resets to 1.0 (``0x100000``) and the pending
and active gains to 1.0 (``0x1000``). The gain unit finishes within 512 cycles of the end of the frame.

Frame sequence
==============

Normal operation
----------------

The boundary between frames has two halves, so that a commit written anywhere in vertical blanking
applies to the next frame. The frame sequence (``hoc_frame_seq``) runs in every mode, including
``BYPASS``.

1. ``RUN``. Beats are taken while the output FIFO has room for every beat in flight. The sequence counts
   lines by ``s_video_tlast`` and pixels within the line.
2. When the beat that ends line ``FRAME_HEIGHT - 1`` is taken, ``s_video_tready`` falls on the same edge
   (``DRAIN``). The pipeline and the statistics drain.
3. ``GAIN``. Outside ``BYPASS`` the gain unit runs on the finished bank and leaves its result in the
   pending gain. ``STATUS.FRAME_DONE`` is set when this half ends, within 512 cycles of the last beat.
4. ``WAIT``. The block waits with ``s_video_tready`` low until a beat with ``s_video_tuser`` is
   presented. It looks at the presented beat through a register, so no port path is combinational. A
   beat without ``s_video_tuser`` that is presented now is taken, dropped and flagged in
   ``STATUS.DROPPED``, which keeps a source with too many lines from stalling the block.
5. ``BOUNDARY``, one cycle. If a commit is pending, every per-frame register and the whole curve shadow
   are copied to the active copies together, and the pending flag clears (``STATUS.COMMIT_APPLIED``).
   Without a pending commit the active settings stay as they are, even if the shadow registers have
   been written. The pending gain is loaded into the active gain at every normal boundary. The frame tag
   toggles, and the statistics clear their region flags for the new frame. In release 1.2 every normal
   boundary also sets ``STATUS.FRAME_START``, in ``BYPASS`` too and whatever ``IRQ_ENABLE`` holds.
6. ``RELEASE``. Outside ``BYPASS`` the graphics path is released for the new frame: the reader discards
   line buffer words up to the next word marked with start of frame, and starts there at line 0,
   pixel 0. ``s_video_tready`` rises when the graphics queue is full, or 32 cycles after release if the
   graphics have not arrived. In ``BYPASS`` it rises in the cycle after ``BOUNDARY``.
7. The start-of-frame beat is then taken with the new settings in place and has the normal latency.

In the implementation ``s_video_tready`` rises in the cycle after the queue reports full, or in the
32nd cycle after the release cycle, and in ``BYPASS`` two cycles after ``BOUNDARY``, so at most four
cycles after the start-of-frame beat is presented. A beat dropped in ``WAIT`` is taken within three
cycles of being presented. The frame tag toggles on the edge that enters ``BOUNDARY`` and on the edge
that takes an early start-of-frame beat. The queue is full 30 cycles after release when the graphics
are waiting in the line buffer. ``STATUS.COMMIT_APPLIED`` and ``STATUS.FRAME_START`` are set on the
edge that ends ``BOUNDARY`` (the RTL's ``gain_load`` is high in that cycle), so they are set before the
start-of-frame beat is taken.

After a core reset the sequence is in ``WAIT`` with every register at its reset value, so ``BYPASS`` is
set. Software leaves bypass by programming the curves and settings, clearing ``CONTROL.BYPASS`` and
writing ``COMMIT``.

Early start of frame
--------------------

A beat with ``s_video_tuser`` taken in ``RUN`` after the first beat of the frame is an early start. It
is taken normally and keeps the normal latency. The block sets ``STATUS.EARLY_SOF``, restarts its line
and pixel count at this beat, toggles the frame tag, restarts the statistics on the same bank, and
skips the gain update, because the short frame never reaches ``DRAIN``. A pending commit stays pending for the next
normal boundary, and ``STATUS.FRAME_START`` is not set, since no boundary runs. The graphics queue
drops every entry of the old frame tag, returning its credits, and the reader skips to the next
graphics start of frame, which it takes as line 0, pixel 0 of the new frame. Each start of frame takes
one graphics frame. If an early start comes while the reader is still looking for the graphics frame of
the previous start, the reader passes that graphics frame's start when it arrives and takes the one
after it. It counts up to seven such starts, and a release clears the count.

A frame with more than ``FRAME_HEIGHT`` lines ends at ``FRAME_HEIGHT`` lines, and its further beats are
dropped in ``WAIT`` as described above.

Register bridge
===============

The fabric domain holds only the AHB-Lite slave (``hoc_ahb_slave``) and the fabric half of the bridge.
An access is captured in fabric registers. A request level crosses to the core through ``hoc_sync2``,
the core performs the access (``hoc_reg_bridge``, ``hoc_regs``) and returns an acknowledge level the same
way. Address, write data and read data are qualified data, held stable by the four-phase handshake.

* The fabric raises a new request only while its synchronized acknowledge is low.
* The core takes a request on its rising edge only after it has seen the request low since its own
  reset, and drops an access whose request has fallen before it was performed. A fabric reset in the
  middle of a waiting statistics read therefore cannot let the old acknowledge complete the first access
  after the reset.
* The core's synchronized reset crosses to the fabric through ``hoc_sync2``. While it shows the core in
  reset, a waiting access ends with ERROR and new accesses get ERROR at once.

Statistics reads take the SRAM only in cycles that the statistics writer and the gain unit leave free.

Register map
============

Word registers at byte offsets of the 4 KB AHB-Lite window. Only 32-bit accesses are accepted. Fields
marked per-frame have a shadow, which reads return, and an active copy, which the data path uses and
which is loaded only at a normal boundary with a pending commit. Bits not listed read 0 and ignore
writes. Offsets not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - see fields
     - 31:8 ``0x484F43``, 7:0 ``CURVE_ENTRIES``
   * - 0x004
     - ``CONTROL``
     - RW, per-frame
     - 0x1
     - 0 ``BYPASS``
   * - 0x008
     - ``COMMIT``
     - RW
     - 0x0
     - 0 pending. Writing 1 sets it; writing 0 has no effect. It clears when applied.
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0x0
     - 0 ``FRAME_DONE``, 1 ``UNDERFLOW``, 2 ``EARLY_SOF``, 3 ``DROPPED``, 4 ``COMMIT_APPLIED``,
       5 ``FRAME_START`` (release 1.2)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - 5:0, one enable for each ``STATUS`` bit (bit 5 in release 1.2)
   * - 0x014
     - ``UNDERFLOW_COUNT``
     - RO, write clears
     - 0x0
     - 31:0 transparent blends outside ``BYPASS``, saturating
   * - 0x018
     - ``ACTIVE_GAIN``
     - RO
     - 0x1000
     - 15:0 the graphics gain in use
   * - 0x01C
     - ``STATS_ROWS``
     - RO
     - 0x0
     - 7:0 row-written flags of the finished frame
   * - 0x020
     - ``FRAME_HEIGHT``
     - RW, per-frame
     - 2160
     - 11:0 lines per frame (1 to 4095)
   * - 0x024
     - ``REGION_SIZE``
     - RW, per-frame
     - 0x010E00F0
     - 11:0 ``REGION_W`` (4 to 4095), 27:16 ``REGION_H`` (1 to 4095)
   * - 0x028
     - ``STAGE_LINEAR``
     - RW, per-frame
     - S 0, k 6
     - 5:0 start entry, 11:8 segment shift
   * - 0x02C
     - ``STAGE_PQ``
     - RW, per-frame
     - S 4, k 8
     - as above
   * - 0x030
     - ``STAGE_ENCODE``
     - RW, per-frame
     - S 20, k 0
     - as above; k is the sub-segment count h (0 to 2)
   * - 0x040 to 0x060
     - ``MATRIX_00`` to ``MATRIX_22``
     - RW, per-frame
     - BT.709 to BT.2020
     - 13:0 coefficient ``C_ij`` at ``0x040 + 4 (3 i + j)``
   * - 0x070 to 0x090
     - ``GAIN_KNOT0`` to ``GAIN_KNOT8``
     - RW, per-frame
     - 0x1000
     - 15:0 knot ``K_n`` at ``0x070 + 4 n``
   * - 0x094
     - ``GAIN_FILTER``
     - RW, per-frame
     - 32
     - 8:0 ``A`` (values above 256 act as 256)
   * - 0x098
     - ``GAIN_RECIP``
     - RW, per-frame
     - 259
     - 23:0 ``round(2^24 / (REGION_W x REGION_H))``
   * - 0x100 to 0x1FC
     - ``CURVE0`` to ``CURVE63``
     - RW, shadow
     - not reset
     - 23:0 entry; entries at or above ``CURVE_ENTRIES`` read 0 and ignore writes
   * - 0x800 to 0xBFC
     - ``STATS``
     - RO
     - not reset
     - region ``r = 16 row + col`` at ``0x800 + 8 r``: word 0 has 31 covered, 27:24 sum bits 35:32,
       19:0 maximum; word 1 has sum bits 31:0. Reads return the bank of the frame finished last.

A ``STATUS`` bit is set by its event whatever ``IRQ_ENABLE`` holds, and is cleared by writing 1 to it.
A write that clears a bit in the cycle of its event leaves it set. ``irq`` is high while any of bits
5:0 is set in both ``STATUS`` and ``IRQ_ENABLE``.

Release 1.2 adds ``STATUS.FRAME_START`` and its enable, ``IRQ_ENABLE`` bit 5, as a metal-only change on
the spare cells of release 1.1. In release 1.1 both bits read 0 and ignore writes, and ``irq`` follows
bits 4:0 only. ``FRAME_START`` is set at every normal boundary, as the frame sequence describes, and
tells software that the frame's active settings and gain are loaded. A core reset clears the bit and
its enable, and a fabric reset alone leaves both as they are. Their two flops are on no scan chain, so
both are held at 0 while ``scan_mode`` is 1.

``REGION_SIZE`` resets to ``REGION_W = 240`` and ``REGION_H = 270``. The matrix
resets to BT.709-to-BT.2020 (ITU-R BT.2087, section 2) in 13 fraction bits:

.. list-table::
   :header-rows: 1

   * - Row
     - ``C_i0``
     - ``C_i1``
     - ``C_i2``
   * - 0
     - 5140
     - 2698
     - 355
   * - 1
     - 566
     - 7533
     - 93
   * - 2
     - 134
     - 721
     - 7337

Module structure
================

The RTL is one module a file under ``rtl/``. ``CURVE_ENTRIES`` is a parameter of package ``hoc_pkg``,
set to the value chosen after trial synthesis. The top instantiates the SRAM wrappers, so that the macro
instances are ``u_linebuf_bank0`` to ``u_linebuf_bank3`` and ``u_stats_ram`` at the top level.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``jialing_hoc``
     - both
     - top, reset synchronizers, SRAM wrappers, scan ports
   * - ``hoc_ahb_slave``
     - fabric
     - AHB-Lite slave, request and response of the bridge, ``irq``
   * - ``hoc_reg_bridge``
     - core
     - core half of the bridge
   * - ``hoc_regs``
     - core
     - register map, shadow and active per-frame registers, status and counters
   * - ``hoc_frame_seq``
     - core
     - frame sequence, ``s_video_tready``, line and pixel counters, frame tag
   * - ``hoc_video_path``
     - core
     - V0 to V12, with ``hoc_curve_interp``, ``hoc_blend``, ``hoc_bypass_line`` and ``hoc_out_fifo``
   * - ``hoc_curve_file``
     - core
     - shadow and active curve entries, nine read ports
   * - ``hoc_gfx_path``
     - core
     - input skid, writer, marker FIFO, bank arbitration, reader, ``LINEAR`` interpolation, matrix,
       gain and ``hoc_gfx_queue``
   * - ``hoc_stats``
     - core
     - luminance, region accumulation, statistics SRAM port and its arbitration
   * - ``hoc_gain_unit``
     - core
     - reduction, gain curve, filter, pending gain
   * - ``hoc_clock_gate``, ``hoc_sync2``, ``hoc_reset_sync``, ``hoc_sram_256x128``, ``hoc_sram_256x64``
     - either
     - wrappers of the clock gate cell, synchronizers and SRAM macros

Size
====

The plan's estimate was 48,000 cells with 48 curve entries. The trial synthesis through ORFS gave
79,575 cells at 48 entries and 77,070 at 40 (run P1), and the RTL at 40 entries with the pipelined
graphics multiplies gave 75,523 cells and 10,219 um2 (run P2). Each entry costs about 300 cells. The
count nearest the estimate that still holds the three standard curves is 40, so ``CURVE_ENTRIES`` is
40. The block is 57% above the estimate with it. The largest units are the BT.709-to-BT.2020 matrix
(14,815 cells), the curve file (13,512), the graphics gain (5,505), the blend (5,348) and the
statistics (4,820).

Floorplan
=========

The outline is an L. Its bounding rectangle is 1.4 wide for 1 high, and the northeast 40% of the width
by 45% of the height is held by the display encoder's hard macro. The L's area comes from 53%
utilization of standard cells and macros over the L, and the trial synthesis sets it. The figures, the
hub's area check, macro positions, pin sides, power grid and clock tree are in *Jialing-HOC floorplan and
clocking*, derived from the placed trial.

Scan
====

Full scan uses ``SDFH`` flops, swapped in and stitched by the project's own database script, because
``scan_replace`` fails on ASAP7. ``SDFH`` has only an inverted output, so chains invert. There are eight
chains and none crosses domains. Chain 0 holds the fabric domain, and chains 1 to 7 hold the core domain
in equal parts. The clock gates take ``scan_en`` on their ``SE`` pin.

Chains are first stitched by location on the placed database, which sets each chain's members. Once
the clock trees are built, each chain is put in the order of its part of the tree, so that neighbours
in a chain share as much of their clock path as the wire allows. A link between flops on one leaf net
never missed hold at the fast corner, while links between leaves missed on the on-chip variation of the
clock path that they do not share, even with equal arrivals. No chain ends on a synchronizer's first
stage.

Spare cells
===========

The block carries islands of spare cells, so that a functional fix after tape-out needs new metal
only. Each island holds a number of units of the mix below, with its own tie-low and tie-high cell.
Every spare input is tied to the island's tie-low cell, and every spare output is left open. The mix
covers what a metal-only fix reaches for. The sizes are those that the block's own logic and repairs
use most in release 1.0.1 (run P18), so that a fix sees the delays that the rest of the block has.

.. list-table:: One unit of the spare mix
   :header-rows: 1

   * - Class
     - Cell
     - Per unit
     - Why this size
   * - inverter
     - ``INVx1``, ``INVx2`` (RVT)
     - 2, 1
     - ``INVx1`` is the block's most common cell (6,746), ``INVx2`` the size that repair moves up to
   * - buffer
     - ``BUFx2``, ``BUFx4f`` (RVT)
     - 2, 1
     - ``BUFx2`` is the hold and placement repairs' buffer (1,351 inserted), ``BUFx4f`` drives the
       scan enable's tree
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1`` (RVT)
     - 2 each
     - the sizes the block uses (3,160 and 1,865)
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2`` (RVT)
     - 1 each
     - the kit's smallest usable size
   * - XOR2, XNOR2
     - ``XOR2x2``, ``XNOR2x2`` (RVT)
     - 1 each
     - the size the block uses most, and narrower than the x1
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1`` (RVT)
     - 1 each
     - the only usable size
   * - AO22, AOI22
     - ``AO22x1``, ``AOI22x1`` (RVT)
     - 1 each
     - the sizes the block uses
   * - flip-flop
     - ``SDFHx1`` (LVT)
     - 2
     - the block's own flop, with ``D``, ``SI`` and ``SE`` tied low

The gates are RVT, the flavour that most of the block's simple gates take, so the spares leave the
SLVT share alone. The tie cells are RVT too, because placement repairs the fan-out of the logic's LVT
tie cells and would otherwise split the islands' tie nets. One unit takes 2.49 um2. The kit has no
2:1 mux, so a mux is built as an ``AO22`` with an inverter on the select (``Y = A & ~S | B & S``), and a
mux in front of a flop as the spare ``SDFHx1`` itself, whose scan mux takes the second input on ``SI``
and the select on ``SE``.

The islands are created by ``flow/scripts/spares.tcl`` right after global placement, so that detailed
placement, the clock trees, every repair and the router see them. An island's centre may lie anywhere
on the rows outside the notch, at least 4 um from every SRAM and out of the channels between SRAMs.
A greedy cover first puts islands until every cell of the globally placed logic, and every signal
port's pin (whose buffer the design repair adds next), lies within 24 um of one, and six steps then
move each island to the centre of the logic nearest it and complete the cover again, after which
islands that others cover are dropped. This leaves 32 islands (run P27). The spare area of 1.5% of
the routed block's cell area at release 1.0.1 (170 um2) is shared out as 67 units, one per island and
the rest in proportion to the logic nearest each island, so that 29 islands carry two units and three
in the densest logic carry three. The cells of the SRAM channels lie up to 85 um from any island,
because the channels hold no island.

Spare flops take the clock of the domain they sit in, so a later fix needs no clock wiring. Their
clock pin joins the domain's port net before the trees are built. The tree builder hangs the
``fabric_clk`` flops on a leaf of that tree. The ``core_clk`` flops sit out the tree builder, which
gave them leaves of their own on long branches, clocked up to 28 ps after the latest register at SS
(run P26). Once the trees are balanced, each island's ``core_clk`` flops get a ``BUFx4`` of their own
(``clock_spare_iNN``) at their centre, fed from the leaf nearby whose loads' arrival plus the buffer's
delay lies nearest the registers' mean. In run P27 every island took a leaf of the clock gates' tree,
whose loads (the gates' clock pins) run 34 to 52 ps ahead of the registers' mean by the tree stage's
estimate, and the buffers' 30.6 to 37.6 ps put the flops inside the registers' spread.
The island nearest the fabric domain's registers (the register bridge and the
bus slave, at the west edge) carries ``fabric_clk`` flops, and every other island ``core_clk`` flops.
Spare flops are on no scan chain, so the eight chains keep their length.

The spares are placed ``FIRM`` on legal sites, so every later legalization moves the logic round them
and keeps each island in one piece. Gates, tie cells and tie nets are ``dont_touch``, so that no repair
resizes, buffers or removes them. The flops are left free, since the tree builder stops on a
``dont_touch`` flop. ``make spare-check`` holds the final layout to the plan that the spare stage
writes, and ``make views`` writes the spare map ``views/jialing_hoc.spares.csv`` from the final layout.

Release 1.2 metal-only change
-----------------------------

Release 1.2 drew ``STATUS.FRAME_START`` and ``IRQ_ENABLE`` bit 5 on island 24, two units on
``core_clk`` among the register logic, and changed only the metal and via layers M1 to M6 and V1 to V5.
The change was a script on the 1.1 final database. It found each join from 1.1 register and port
names, joined every new term where the RTL has it, ahead of the register's reset gating, and routed
the changed nets with every other net's wire held. Its sign-off held the layout to the 1.1 final
database, with no cell added, removed, resized or moved. That flow, its patches and its sign-off
configuration are kept at the release 1.2 commit, which rebuilds it. From release 1.3 on, the change
is part of the RTL, so the layout is built from the sources like any other, and the 1.2 hand-off views
stay in ``views_1_2/`` as the reference that later views are compared with.

Timing constraints
==================

Each mode has its own SDC, arranged by clock and interface, and every exception in it carries its
reason in a comment. Port delays count from the registers' mean clock arrival, as the block's budgets
are given after the clock tree. The exceptions are few, and each reaches only the registers that its
reason names. The table gives their reach on the final layout, counted by ``make exception-reach``,
which lists for each exception the endpoints that its paths end on, by cell pin and by startpoint, and
fails on one that reaches nothing. For case analysis it counts the endpoints in the held port's
fan-out. The setup bound and the hold false path of each pair reach the same endpoints and share a row.

.. list-table:: Reach of the exceptions (runs P16 and P18, one layout, and run P21)
   :header-rows: 1

   * - Mode
     - Exception
     - Endpoints
     - Where the paths end
   * - func
     - ``scan_mode`` held at 0
     - 1,490
     - fan-out of the reset's scan bypass: 1,405 flop ``D`` pins, 82 clock gate enables, 3 outputs
   * - func
     - ``scan_en`` held at 0
     - 12,064
     - the ``SE`` pins of 10,840 scan flops and 1,224 clock gates
   * - func
     - ``fabric_clk`` to ``core_clk``, 889 ps, no hold
     - 44
     - first stage of the request synchronizer, and the register bridge's address, write data and
       write flag, which its handshake holds stable
   * - func
     - ``core_clk`` to ``fabric_clk``, 2.5 ns, no hold
     - 35
     - first stages of the acknowledge, interrupt and core-reset synchronizers, and the AHB read data
   * - func
     - ``core_rst_n``, 889 ps, no hold
     - 1
     - first stage of the core reset synchronizer
   * - func
     - ``fabric_rst_n``, 2.5 ns, no hold
     - 1
     - first stage of the fabric reset synchronizer
   * - shift
     - ``scan_mode`` held at 1
     - 1,490
     - as in ``func``
   * - shift
     - ``fabric_clk`` to the named crossing registers, 10 ns, no hold
     - 44
     - as in ``func``
   * - shift
     - ``core_clk`` to the named crossing registers, 10 ns, no hold
     - 34
     - as in ``func``, less the core-reset synchronizer, which scan mode holds
   * - shift
     - both reset ports, 10 ns, no hold
     - 2
     - first stages of the two reset synchronizers

Of the timed endpoints, 81 of 23,604 in ``func`` and 80 of 35,667 in ``shift`` lie under a path
exception. The reset bounds end on the synchronizers' first stages only. Those stages are plain flops
that sample the reset level, so no asynchronous arc carries a reset port further into the block.

In release 1.0 the two crossing bounds of ``shift`` were given between the clocks, and ``scan_en`` was
given against both trees. Those bounds then also covered the scan enable's paths against the other
domain's reference, 12,015 and 127 endpoints in all. The crossing bounds now name the registers they end
on, and ``scan_en`` is given against the core domain's reference only. The fabric domain's 93 flops are
checked against that reference across the two trees, with setup and hold, and met both in sign-off's
timing of run P18. The crossing bounds themselves are unchanged.

RTL freeze
==========

The RTL is frozen as it stands in commit ``c42888a``. The first full pass (scan chains, clock trees,
routing, GDS and whole sign-off runs, runs P7 to P9, on the RTL of ``53f84c6``) called for one change:
sign-off's comparison of the final netlist with the RTL found 43 registers of the blend's first
component whose next states differed, while the final netlist was proved equal to the synthesized one
and the bench passed on both. Synthesis had named the blend's unpacked register arrays as one flattened
vector, so the comparison paired different bits. The blend now declares them packed, and the
comparison's register item passes on the synthesized netlist (run P10). After the freeze, an RTL change
needs a reason from a report, a review finding or a failing test, and its commit message names that
reason.

One change has been made since the freeze. Release 1.2 added ``STATUS.FRAME_START`` (bit 5) and its
enable, ``IRQ_ENABLE`` bit 5, at the SoC's request for a start-of-frame interrupt. It was first built as
a metal-only change on the release 1.1 layout, with the RTL, model and testbench changes kept as
patches. For release 1.3, a new layout of the same function, those patches are part of the RTL, model
and testbench of record, and the test vectors were generated again from the model. The RTL is
otherwise as frozen.
