======================================
P5: clock trees and global routing
======================================

``make cts global-route`` on the placed database of P3 (before scan stitching), with the stages of commit
``4366822``, run at six threads in a scratch build folder (the make targets pin eight). The core
tree's trunk is three ``BUFx12f`` over 168 um from the west-edge port to the centre of the curve file's
registers near the notch corner. The SRAM clock pins are taken off before the tree and hung on the
ungated register tree afterwards, each through a buffer at its pin. The 251 clock gates are upsized to
``ICGx4`` LVT, and 14 are copied where their registers sit in groups more than 40 um apart. After the
tree the SDC is read again with ``clock_tree_built`` set, and setup and hold are repaired at the slow
and fast corners with a 10 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, placement parasitics
     - SS, after global route
   * - ``core_clk`` arrival at 10,747 registers
     - 399 to 447 ps, mean 417
     - 410 to 464 ps, mean 431
   * - ``core_clk`` arrival spread
     - 48.6 ps
     - 53.3 ps
   * - ``fabric_clk`` arrival at 93 registers
     - 83 to 87 ps
     - 86 to 91 ps
   * - worst register clock-pin slew
     - 39.8 ps (36.2 at TT)
     - 55.0 ps (49.5 at TT)
   * - SRAM clock arrival against the register mean
     - -5.9 to +1.0 ps
     - -7.9 to +0.9 ps
   * - port registers (444) against the mean
     - -5.9 to +27.6 ps
     - -3.3 to +23.4 ps
   * - setup WNS / TNS
     - +1.5 ps / 0 (-2.0 ps read at SS alone)
     - -32.0 ps / -330 ps, 38 endpoints
   * - hold WNS
     - +22.6 ps (+10.0 at FF)
     - +24.9 ps (+4.4 at FF)

Global routing has no overflow on any layer (M2 45.3%, M3 31.5%, M4 26.4%, M5 8.8%, M6 18.5%, M7 1.7%
of capacity; 675,249 um of wire). Cells rose from 77,157 to 81,051: 1,908 for the trees and 1,986 for
repair, nearly all hold buffers for the fast corner (344 when only the slow corner was repaired).
SLVT is 22.1%.

Open after this run: the 38 setup misses after global routing (five clock-gate enables fed from the
core reset synchronizer, seven SRAM inputs and 26 others) need a repair stage after routing; the fast
corner's hold after global routing is inside the 10 ps margin; three gated groups (curve file slices 14
and 18, a queue tag group) stay 30 to 45 ps late; 58 inner clock-tree pins are above 60 ps at TT after
global routing (worst 115 ps); the tree must be built again on the stitched database of P4, which this
run did not use; the layout's clock gates are ``ICGx4`` LVT where the synthesized netlist has ``ICGx1``
RVT, which equivalence must accept.
