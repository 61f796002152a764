# Timing repair of the detailed-routed jialing_hoc on parasitics extracted from its wires
source $::env(HOC_ROOT)/flow/scripts/common.tcl
source $::env(HOC_ROOT)/flow/scripts/eco_common.tcl

proc hoc_timing_summary {} {
  hoc_corner_slacks
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

set hoc_corners {slow fast}
hoc_load
set block [hoc_block]
set output_base [file rootname $::env(HOC_OUTPUT)]
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
hoc_read_parasitics $::env(HOC_SPEF)
puts "before repair, extracted"
hoc_timing_summary

set snapshot [hoc_snapshot]

# Slews first, with 10% to spare, since the new routes took four copied gates' enables from under
# the limit to 328 ps at sign-off (run P13). Then setup with 5 ps to spare, since a gate's enable
# lost 5.6 ps between the parasitics read here and sign-off's (run P12), then hold with 12 ps to spare.
# A top level reads hold inside the block 4 to 6 ps worse than the block alone, so the block leaves at
# least 10 ps at every corner beyond the clock uncertainty; the repair's margin of 12 keeps that with
# 2 ps for the difference between these parasitics and sign-off's (a margin of 5 left +5.1 ps at the
# fast corner in run P18, and 3 left one endpoint 0.005 ps short in run P8). The scan enable's case is lifted
# for slews and hold, as in the earlier stages, so that the shift paths are repaired too.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
hoc_repair_hold 12
set_case_analysis 0 [get_ports scan_en]
hoc_corner_slacks

# Clock gate enables, which repair_timing leaves out, are settled by the threshold-voltage stage
# (eco_vt.tcl) on parasitics extracted after this stage's routes.
hoc_global_connect
detailed_placement
check_placement -verbose

# Nets whose pins changed, moved or were resized are counted. The router then routes every signal net
# again on the guides: routing only those nets stopped with DRT-1231 (no access point) on a scan
# enable pin of a net that the repair had not touched.
lassign [hoc_touched $snapshot [hoc_snapshot]] touched_cells dirty
puts "eco: $touched_cells cells added, moved or resized, [llength $dirty] nets changed"
global_route -end_incremental
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed signal wires removed"
hoc_check_supplies

set drc_report $output_base.drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -output_maze $output_base.maze.log -verbose 1

hoc_route_result eco $drc_report
