# Global placement of jialing_hoc
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load
set block [hoc_block]

# The placed design must start from constraints that time every endpoint, legal macros and a
# connected grid.
hoc_check_constraints
hoc_check_macros
hoc_check_supplies floorplan

# Target density is the movable cells' share of the free rows plus ten points, which spreads the cells
# evenly over the L and leaves room for repair buffers.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set cell_area [expr {$cell_area + [hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [hoc_um [$box dx]] * [hoc_um [$box dy]]}]
}
set fixed_area 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set fixed_area [expr {$fixed_area + [hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
  }
}
set lower_bound [expr {$cell_area / ($row_area - $fixed_area)}]
set density [expr {min(0.95, $lower_bound + 0.10)}]
puts [format "movable cells %.1f um2 on %.1f um2 of free rows, %.1f%%, target density %.2f" \
        $cell_area [expr {$row_area - $fixed_area}] [expr {100 * $lower_bound}] $density]

set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density $density

hoc_global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
hoc_write
