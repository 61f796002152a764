=======================================================================
P17: the flow after its cleanups, and the new view stages on its layout
=======================================================================

A clean clone of commit ``7334d3d`` with ``build/`` linked to an empty folder, then ``make signoff`` at
eight threads. That commit moves the clock-net test of a cell and the two-corner SPEF read into
``common.tcl``, which every stage after synthesis reads, drops the ECO stage's own swap of enable-path
cells, and narrows the ``shift`` constraints. So every stage ran again. The run was stopped by hand
during its views, before sign-off, since its clone did not yet hold the new view stages. The clone was
then brought to ``876466b`` and the new view stages and checks were run on the same build.

Every stage database from synthesis to the threshold-voltage ECO, and the final DEF and netlist, were
the same files byte for byte as run P16's:

.. code-block:: text

    route/jialing_hoc.route.odb  5c4273b79da0 (P16)  5c4273b79da0 (P17)
    route/jialing_hoc.eco.odb    e0ef0a9fb4c1        e0ef0a9fb4c1
    route/jialing_hoc.vt.odb     86635c2125c2        86635c2125c2
    final/jialing_hoc.def        ae31c80ba51f        ae31c80ba51f
    eco:     [INFO RSZ-0032] Inserted 88 hold buffers.   eco: 0 router markers, 0 nets without wires
    eco_vt:  eco_vt: 22 cells made SLVT, 0 swaps undone for hold

The ECO stage's enable swap had changed no cell in runs P14 to P16, and its removal changed nothing
here either. Synthesis to the final database took about 1 h 30 min.

The new targets on this build, at ``876466b``:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``make views`` (late and early Liberty, SDC views, LEF, netlists)
     - done
     - 14.0 min
   * - ``make liberty-check``
     - ``check_liberty_views: PASS``
     - 1.8 min
   * - ``make liberty-check-late-as-early``
     - the check failed at every corner, as it must
     - 1.7 min
   * - ``make views-top-check``
     - ``CHECK_VIEWS_TOP: PASS``, ``CHECK_VIEWS_SDC: PASS`` (largest port difference 0.89 ps)
     - 9.1 min
   * - ``make views-top-check-old-sdc``
     - the 1.0 SDC views failed in all six runs on the sourced helper, as they must
     - 5.2 min
   * - ``make exception-reach``
     - ``EXCEPTION_REACH: PASS`` in both modes, 81 and 80 endpoints under a path exception
     - 1.0 min
   * - ``make exception-reach-unreached``
     - failed on the added exception, as it must
     - 0.6 min
   * - ``make views-sdc-lost``
     - the SDC stage failed on the lost SRAM derate and the false path without a reason, as it must
     - 4.0 min

The LEF, the six Liberty views and the pin order were the same files as the ones committed from run
P16's layout. The two SDC views were not: ``write_sdc`` gave the SRAMs' derate lines in another order
than on P16's layout, with the same values. Sign-off compares the committed views with the rebuilt ones
byte for byte, so the view stage now sorts those lines (``1b28c31``). Two runs of the stage with the
sort gave the same files.

Not done: sign-off was not run on this build.
