# Hold repair of the ECO's own routes, on parasitics extracted from them
#
# The ECO stage repairs hold on the wires it starts from and then routes every signal net again, which
# took a skid register's path into a line buffer's write data from its 12 ps margin to +4.8 ps at the
# fast corner in run P25. Here the endpoints under the margin get their buffers on the new wires. Only
# the nets of the new buffers are routed, with every other cell locked and every other wire kept, so
# that the rest of the layout keeps the timing that was measured.
source $::env(HOC_ROOT)/flow/scripts/common.tcl
source $::env(HOC_ROOT)/flow/scripts/eco_common.tcl
source $::env(HOC_ROOT)/flow/scripts/eco_route.tcl

set hold_margin 12

# The parasitics come before the constraints, so that each port budget's reference register is
# chosen on the extracted tree, as sign-off chooses it. With the constraints first, as the earlier
# stages read them, run P26 read +12.0 ps here at the fast corner where the recovery stage and
# sign-off read +0.1 ps, on the graphics input's paths into the skid registers. The parasitics are
# read again after the constraints for the output loads. The typical corner is loaded too, since
# the hold check holds it to 10 ps as well.
set hoc_corners {slow typical fast}
hoc_load
set block [hoc_block]
set output_base [file rootname $::env(HOC_OUTPUT)]
hoc_read_parasitics $::env(HOC_SPEF)
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
hoc_read_parasitics $::env(HOC_SPEF)
unset_case_analysis [get_ports scan_en]
puts "before repair, extracted after the ECO's routes, scan enable free"
hoc_corner_slacks

set snapshot [hoc_snapshot]
global_route -start_incremental
hoc_repair_hold $hold_margin
set_case_analysis 0 [get_ports scan_en]
hoc_corner_slacks

lassign [hoc_touched $snapshot [hoc_snapshot]] touched_cells dirty
puts "eco_hold: $touched_cells cells added, moved or resized, [llength $dirty] nets changed"

# Only the new and resized cells may move in legalization.
set locked {}
dict for {name state} [lindex $snapshot 0] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[list [$inst getLocation] [[$inst getMaster] getName]] ne $state} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
hoc_global_connect
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [hoc_touched $snapshot [hoc_snapshot]] touched_cells dirty
puts "eco_hold: after legalization $touched_cells cells added, moved or resized, [llength $dirty] nets to route"

global_route -end_incremental
foreach name [hoc_reroute_nets] {
  if {$name ni $dirty} {
    lappend dirty $name
  }
}
foreach name $dirty {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
hoc_check_supplies

set drc_report $output_base.drc.rpt
file delete -force $drc_report
if {[llength $dirty]} {
  hoc_detailed_route eco_hold $drc_report $output_base
}
hoc_route_result eco_hold $drc_report
