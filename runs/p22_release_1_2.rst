=========================================================
P22: release 1.1 rebuilt, and the release 1.2 metal-only ECO
=========================================================

A clean clone of commit ``5a2f1ed`` with ``build/`` linked to an empty folder. ``make gds`` rebuilt
release 1.1 at eight threads (20:27 to 22:02, 1 h 35.4 min) and ``make views`` its views (16.9 min).
Its final database and DEF are byte-identical to those of run P21, and its views equal the committed
``views/`` file by file. ``make signoff`` then ran at ``6049a92`` (from 23:17): it kept every 1.1
stage, resynthesized the patched RTL (3.4 min), ran the ECO on a copy of the 1.1 final database
(patch 0.4 min, routing 5.0 min, final 1.8 min, GDS, extraction and timing report 2.8 min) and its
views, and signed off both releases with the project's checks. The clone was brought to ``fe47aa3``
before the ECO's sign-off began: that adds the ECO's frozen layers (V5 and M6 found changed, see
below), the committed 1.2 views and the ECO's recorded figures, which no stage reads. Both sign-offs
gave SIGNOFF PASS, and every project check passed; the run ended at 01:17, 2 h 0.6 min after it began.

The ECO was developed on run P21's build (the same 1.1 layout, byte for byte). Its views
(``views_1_2/``) and recorded figures (``runs/signoff.csv``, rows ``jialing_hoc_eco``) come from that
build, at the ECO commit, and P22 compared them with its own.

The patch
=========

``STATUS.FRAME_START`` and ``IRQ_ENABLE`` bit 5 are drawn on island 24, two units on ``core_clk`` at
(57.9, 114.9) um among the register logic. The ECO stage (``flow/scripts/eco_frame_start.tcl``) finds
each join from 1.1 register and port names and fails if a join is missing or is not the cell the patch
was drawn for. Equivalence of the patched layout with the resynthesized patched RTL is the proof of the
function.

.. list-table::
   :header-rows: 1

   * - Join
     - 1.1 net
     - Found from
   * - boundary decode (``gain_load``)
     - ``gain_load``
     - net name
   * - synchronized core reset
     - ``u_regs/net4942`` (a buffered copy of ``rst``)
     - the copy of ``rst`` whose pins and the island span the smallest box
   * - ``scan_mode``
     - ``scan_mode_buffered6540``
     - the port's buffered net
   * - write strobe, active low
     - ``u_regs/net4076``
     - input B of the OR2 that makes ``IRQ_ENABLE``'s strobe, from ``irq_enable_q[4]``'s D cone
   * - write data bit 5
     - ``reg_wdata[5]``
     - net name (the copy with the smallest box)
   * - ``STATUS`` address decode, active low
     - ``u_regs/_2071_``
     - input A of the NOR2 that makes ``STATUS``'s strobe, from ``status_q[4]``'s D cone
   * - ``IRQ_ENABLE`` address decode, active low
     - ``u_regs/_2074_``
     - input A of the OR2 above
   * - read's load enable (``read_start``), active low
     - ``u_regs/net4083``
     - input B of the hold term of ``reg_rdata[5]``'s next state
   * - ``irq_level`` term of bits 4:3, ahead of the reset gating
     - ``u_regs/_2474_`` (cut at the AOI21's A2)
     - from ``irq_level``'s D cone
   * - ``reg_rdata[5]``'s next state
     - ``u_regs/_0945_`` (cut at the flop's D)
     - from ``reg_rdata[5]``'s D pin

.. list-table:: Spares used (``build/eco/route/jialing_hoc.patched.patch.csv``)
   :header-rows: 1

   * - Spare
     - Function
     - Pins
   * - ``spare_i24_flop_1`` (SDFHx1)
     - frame_start_q, stored inverted
     - D ``eco_frame_start_d_n``, QN ``eco_frame_start``
   * - ``spare_i24_flop_2`` (SDFHx1)
     - frame_start_enable_q, stored inverted
     - D ``eco_frame_start_enable_d_n``, QN ``eco_frame_start_enable``
   * - ``spare_i24_nor2_1`` (NOR2x1)
     - run = ~reset & ~scan_mode
     - A ``u_regs/net4942``, B ``scan_mode_buffered6540``, Y ``eco_run``
   * - ``spare_i24_aoi21_2`` (AOI21x1)
     - STATUS write strobe, as a NOR2
     - A1 ``u_regs/_2071_``, A2 ``u_regs/_2071_``, B ``u_regs/net4076``, Y ``eco_status_write``
   * - ``spare_i24_nand2_1`` (NAND2x1)
     - keep = ~(STATUS write & data bit 5)
     - A ``eco_status_write``, B ``reg_wdata[5]``, Y ``eco_frame_start_keep``
   * - ``spare_i24_and2_1`` (AND2x2)
     - hold = frame_start & keep
     - A ``eco_frame_start``, B ``eco_frame_start_keep``, Y ``eco_frame_start_hold``
   * - ``spare_i24_oai21_1`` (OAI21x1)
     - ~next = ~((boundary | hold) & run)
     - A1 ``gain_load``, A2 ``eco_frame_start_hold``, B ``eco_run``, Y ``eco_frame_start_d_n``
   * - ``spare_i24_nor2_3`` (NOR2x1)
     - IRQ_ENABLE write strobe
     - A ``u_regs/_2074_``, B ``u_regs/net4076``, Y ``eco_enable_write``
   * - ``spare_i24_inv_3`` (INVx1)
     - IRQ_ENABLE write strobe, inverted
     - A ``eco_enable_write``, Y ``eco_enable_write_n``
   * - ``spare_i24_ao22_1`` (AO22x1)
     - write ? data bit 5 : enable
     - A1 ``eco_enable_write``, A2 ``reg_wdata[5]``, B1 ``eco_enable_write_n``, B2 ``eco_frame_start_enable``, Y ``eco_frame_start_enable_next``
   * - ``spare_i24_nand2_2`` (NAND2x1)
     - ~next = ~(run & mux)
     - A ``eco_run``, B ``eco_frame_start_enable_next``, Y ``eco_frame_start_enable_d_n``
   * - ``spare_i24_nand2_3`` (NAND2x1)
     - ~(frame_start & enable)
     - A ``eco_frame_start``, B ``eco_frame_start_enable``, Y ``eco_irq_term_n``
   * - ``spare_i24_and2_2`` (AND2x2)
     - irq term of bits 4:3, and bit 5
     - A ``u_regs/_2474_``, B ``eco_irq_term_n``, Y ``eco_irq_term``
   * - ``spare_i24_inv_4`` (INVx1)
     - STATUS read select
     - A ``u_regs/_2071_``, Y ``eco_status_select``
   * - ``spare_i24_inv_5`` (INVx1)
     - IRQ_ENABLE read select
     - A ``u_regs/_2074_``, Y ``eco_enable_select``
   * - ``spare_i24_aoi22_2`` (AOI22x1)
     - ~(bit 5 of the selected register)
     - A1 ``eco_status_select``, A2 ``eco_frame_start``, B1 ``eco_enable_select``, B2 ``eco_frame_start_enable``, Y ``eco_read_n``
   * - ``spare_i24_nor2_2`` (NOR2x1)
     - read_start & bit 5
     - A ``u_regs/net4083``, B ``eco_read_n``, Y ``eco_read``
   * - ``spare_i24_or2_1`` (OR2x2)
     - reg_rdata[5] next state
     - A ``u_regs/_0945_``, B ``eco_read``, Y ``eco_rdata_5_d``

Both flops store the inverted bit, so that ``QN`` is the bit itself. 17 gates and 2 flops of the
island's 40 are used; both AND2s are, so island 24 has none left. The register write strobes are
single nets in 1.1 (``u_regs/_2318_`` and ``u_regs/_2324_``), but routing them again put a corner
spacing violation at one of their loads' pins in every round, so the patch builds both from the
decodes and the write strobe, with a NOR2 and an AOI21 wired as a NOR2.

Routing
=======

The wires of the 29 nets whose pins change are destroyed: 18 new nets, the 10 joined or cut nets of
1.1, and the island's tie-low net, which loses the used inputs. The router (``eco_route.py``) routes
them with every other net's wire held. The detailed router moves neighbours, so each held net's wire
is taken off its net for the run and its shapes stand in as special wiring; after the run each wire
goes back on its net, and the stage checks every held net shape by shape.

The router does not check corner spacing (0.02 um on M2 and M3) against special wiring. The first
routes passed the router with no marker but failed sign-off's ``routing`` check on ten corner
spacing violations between new wires and held ones. The stage now checks the restored layout with
the router's rule checker after each round, in a session of its own, and routes a patch net in a
violation again in the next round, with the held neighbour's stand-in drawn 4 nm wider within
0.1 um of the spot, so that the router's plain spacing also keeps the corner spacing. Three ideas did
not work: a keep-out over each spot (the router then shorted one net at a load's pin), drawing every
stand-in wider (about 400 violations that did not converge), and a second ``detailed_route`` in the
same session (it keeps the first run's view of the design and produced shorts).

.. code-block:: text

    round 1 seed 1: eco route: 78654 nets held, 29 to route, 0 held nets widened near a violation
    round 1 seed 1: eco route: round result 0 markers, 0 nets without wires, 0 held nets changed
    round 1 seed 1: 9 rule violations at patch nets
    round 1: seed 1 kept
    round 1: Corner Spacing on M2 at (8.591, 127.260) between reg_wdata\[5\] and u_reg_bridge/net5126
    round 1: Corner Spacing on M3 at (24.786, 114.653) between scan_mode_buffered6540 and gain_rd_data\[55\]
    round 1: Corner Spacing on M3 at (40.374, 115.223) between reg_wdata\[5\] and u_gain_unit/_1484_
    round 1: Corner Spacing on M2 at (55.571, 103.230) between u_regs/_2071_ and u_regs/_1492_
    round 1: Corner Spacing on M3 at (57.798, 109.859) between u_regs/net4083 and u_regs/g_coefficient\[8\].knot_gclk
    round 1: Corner Spacing on M2 at (57.299, 115.722) between eco_frame_start_d_n and u_regs/_1406_
    round 1: Corner Spacing on M3 at (56.214, 115.390) between eco_irq_term and scan_en_net_0_143_6912
    round 1: Corner Spacing on M3 at (54.090, 117.928) between eco_rdata_5_d and u_regs/_0495_
    round 1: Corner Spacing on M3 at (61.074, 105.149) between u_regs/net4083 and u_regs/_1525_
    round 2 seed 1: eco route: 78676 nets held, 7 to route, 9 held nets widened near a violation
    round 2 seed 1: eco route: round result 0 markers, 0 nets without wires, 0 held nets changed
    round 2 seed 1: 2 rule violations at patch nets
    round 2: seed 1 kept
    round 2: Corner Spacing on M2 at (57.281, 114.642) between eco_frame_start_keep reg_wdata\[5\] and itself
    round 2: Corner Spacing on M3 at (58.158, 111.538) between u_regs/_2071_ and scan_en_net_0_176_6945
    round 3 seed 1: eco route: 78680 nets held, 3 to route, 10 held nets widened near a violation
    round 3 seed 1: eco route: round result 0 markers, 0 nets without wires, 0 held nets changed
    round 3 seed 1: 0 rule violations at patch nets
    round 3: seed 1 kept
    eco route: 3 rounds, 0 rule violations at patch nets, held nets unchanged in every round; layers M1 M2 M3 M4 M5 V1 V2 V3 V4

The new wires use M2 to M5, with V1 landings on the M1 pins. The destroyed 1.1 wires of
``gain_load`` reach M5, and the 1.1 wire of the write strobe ``u_regs/net4076`` had one via to M6
(at 60.6, 101.8 um), so the masks that change are M1 (the V1 landings), V1, M2, V2, M3, V3, M4, V4,
M5, V5 and M6. V6 and everything above, and every base layer, are unchanged, which sign-off's
``frozen`` check holds. A first ``frozen`` run listed V5 and M6 as held and failed on that one via,
which is how it was found. The block has no metal fill, and no filler moved, since every used cell was
already placed, so no refill is needed.

Results
=======

.. code-block:: text

    make signoff, release 1.1:
    SIGNOFF PASS jialing_hoc: 30 passed; not applicable: frozen, antenna, levels, faults
    SCAN PASS: 8 chains, 10840 stages, 1792 shift cycles
    XCHECK PASS: 6 control outputs known from cycle 3 of their clock to 400 cycles after reset
    check_layout: PASS    SPARES PASS    check_liberty_views: PASS
    CHECK_VIEWS_TOP: PASS    CHECK_VIEWS_SDC: PASS    curve file and exception reports

    make signoff, release 1.2 (ECO):
    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        8 of 8 items passed     cells_added=0 cells_removed=0 cells_resized=0
                                               cells_moved=0 nets_rerouted=29
    PASS  record       18 of 18 items passed
    SIGNOFF PASS jialing_hoc_eco: 31 passed; not applicable: antenna, levels, faults
    slow setup block    12.7 ps, patch paths    42.6 ps (u_reg_bridge/reg_addr[3]$_DFFE_PP_/QN to u_regs/reg_rdata[5]$_DFFE_PP_/D), irq   930.7 ps (arrival 194.8 ps)
    slow hold  block    22.0 ps, patch paths   102.9 ps (spare_i24_flop_1/QN to spare_i24_flop_1/D), irq    93.3 ps (arrival 163.0 ps)
    fast setup block   192.8 ps, patch paths   368.2 ps (u_reg_bridge/reg_addr[3]$_DFFE_PP_/QN to u_regs/reg_rdata[5]$_DFFE_PP_/D), irq   989.2 ps (arrival 103.6 ps)
    fast hold  block    10.6 ps, patch paths    45.9 ps (spare_i24_flop_1/QN to spare_i24_flop_1/D), irq    44.3 ps (arrival 88.3 ps)
    SPARES PASS (19 used on island 24, 1,369 left; each class within 26.6 to 28.6 um outside the channels)
    XCHECK PASS with scan_mode 0, and after shift with scan_mode 1, both new flops known
    SCAN PASS: 8 chains, 10840 stages, 1792 shift cycles
    check_layout: PASS    check_liberty_views: PASS    CHECK_VIEWS_TOP: PASS    CHECK_VIEWS_SDC: PASS

The block, patch and ``irq`` lines are ``make eco12-report`` on the flow's own extraction; sign-off's
slack reads +12.7, +141.0 and +194.7 ps of setup and +23.1, +18.6 and +10.8 ps of hold at SS, TT and
FF in both modes, the same as release 1.1 to the tenth of a picosecond. ``irq`` is driven by the fabric
domain's register, as in 1.1, and the same report on the 1.1 layout gives the same arrivals. The
patch needs no hold buffer. Sign-off's ``rebuilt`` compares the 11 text views of ``views_1_2/`` with
the rebuilt ones. Against 1.1, the LEF, both SDCs and the output order are the same; the Liberty views
differ by at most 0.63 ps (``s_video_tready`` at SS) and the early views by at most 0.07 ps
(``scan_in[1]``); the spare map adds the function of each used spare; the netlist, SPEF and GDS carry
the change.

``signoff run --release`` on the same build at ``fe47aa3``, the two configurations side by side:

.. code-block:: text

    SIGNOFF PASS jialing_hoc: 30 passed; not applicable: frozen, antenna, levels, faults      (22.2 min)
    SIGNOFF PASS jialing_hoc_eco: 31 passed; not applicable: antenna, levels, faults         (29.6 min)

``.ci/run`` with an empty environment on a clean clone of ``98f2e38`` passed ("ci: 8 passed, 0
failed") in 45.3 min at the lowest priority, beside this run and the ECO's record run, and on a clean
clone of ``e35fcaa`` on an otherwise idle machine in 29.6 min.

.. list-table:: Release 1.1 (run P21) against release 1.2 (run P22)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - setup at SS, TT, FF (func)
     - +12.7, +141.0, +194.7 ps
     - +12.7, +141.0, +194.7 ps
   * - hold at SS, TT, FF (func and shift)
     - +23.1, +18.6, +10.8 ps
     - +23.1, +18.6, +10.8 ps
   * - the patch's paths, worst setup at SS and FF
     - none
     - +42.6 ps and +368.2 ps (``reg_addr[3]`` to ``reg_rdata[5]``)
   * - the patch's paths, worst hold at SS and FF
     - none
     - +102.9 ps and +45.9 ps (``spare_i24_flop_1`` to itself)
   * - ``irq`` latest arrival at SS, earliest at FF
     - 194.8 ps, 88.3 ps
     - 194.8 ps, 88.3 ps
   * - power on the workload
     - 60.73 mW
     - 60.73 mW
   * - cells placed, cell area
     - 79,228, 11,683 um2
     - 79,228, 11,683 um2
   * - timed endpoints
     - 59,271
     - 59,273
   * - hold buffers in the final layout
     - 1,714
     - 1,714 (none added)
   * - signal wire
     - 574,152 um
     - 574,434 um
   * - IR drop
     - 1.29%
     - 1.29%
   * - core_clk skew (sign-off)
     - 72.2 ps
     - 72.2 ps

What failed or went unchecked
=============================

- M6 and V5 change only because the joined write strobe's 1.1 net had one via to M6. The same
  strobe before its buffer (``u_regs/_2317_``, on M1 to M3 in 1.1) would have kept them; that join
  was not tried.
- The rule check after each round covers the changed nets' extent and 5 um around it; sign-off's
  ``routing`` check covers the whole block and passed.
- The held nets' guides are dropped from the ECO's database (not part of the layout).
- The new flops are on no chain; scan mode holds them at 0. Equivalence compares with ``scan_en``
  and ``scan_mode`` at 0 only; the four-state check covers ``scan_mode`` at 1.
- The bench checks that forbid an outcome of the new bit were not seen to fail on a faulty 1.2 design.
- The 1.1 figures of setup and hold are those of run P22's 1.1 sign-off, the same as run P21's
  report. Figures of the patch's own paths and ``irq`` come from ``make eco12-report`` (the flow's
  own extraction), not from sign-off.
