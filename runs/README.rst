====
Runs
====

One row per flow run that decided something, failed ones too. Each has a record beside this file.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the locked uncertainty and scan flops,
before the clock tree. Overflow is global-routing overflow after placement. DRC is not run before
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - ``c003480`` (graphics path of 10:05)
     - placement
     - -109.1
     - -7,238
     - not judged
     - none
     - not run
     - 12,005
     - ``p1_trial_placement.rst``
   * - P2
     - ``53f84c6``
     - placement
     - +9.8
     - 0
     - not judged
     - none
     - not run
     - 10,930
     - ``p2_placement_40.rst``
   * - P3
     - ``9bb0f45``
     - placement
     - +10.0
     - 0
     - not judged
     - none
     - not run
     - 11,006
     - ``p3_scan_enable.rst``
   * - P4
     - ``11df819``
     - scan chains stitched after placement
     - +9.09
     - 0
     - +9.22 (ideal clocks)
     - not run
     - not run
     - 11,006 less 14
     - ``p4_scan_stitch.rst``
   * - P5
     - ``4366822``
     - clock trees and global route
     - -32.0 (GR)
     - -330 (GR)
     - +24.9 SS, +4.4 FF (GR)
     - none
     - not run
     - not reported
     - ``p5_clock_tree.rst``
