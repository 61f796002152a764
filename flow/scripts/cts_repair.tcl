# Timing repair of jialing_hoc with its clock trees built and its chains in tree order
source $::env(HOC_ROOT)/flow/scripts/common.tcl
set hoc_corners {slow fast}
hoc_load
set block [hoc_block]
set cells_before [llength [$block getInsts]]
set_wire_rc -clock -layer M5

# Port budgets count from the registers' mean clock arrival. The constraints are read again with the
# tree in place, so that each port delay gets a reference pin near that mean.
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
hoc_corner_slacks
report_tns

# The rewired chains and the gate copies' enables are new nets. As in placement, the scan enable's
# case is lifted for the repair of slews.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup and hold repair
# Global routing cost 33 ps of setup, so setup is repaired with 10 ps to spare. The scan enable is
# lifted for hold, so that the shift paths along the chains are repaired too. Hold takes the later
# stages' margin of 12 ps. A margin of 18 ps, to cover what global routing moves, took 8,005 hold
# buffers here against 2,018 at 12 ps, and global route then found only 232 endpoints under 12 ps
# to mend (trial run P19).
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
hoc_repair_hold 12
set_case_analysis 0 [get_ports scan_en]

hoc_global_connect
detailed_placement
check_placement -verbose
hoc_check_supplies
estimate_parasitics -placement

# reports
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  set worst_slew 0.0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s: %d clock pins, late arrival %.1f to %.1f ps (spread %.1f), mean %.1f ps, worst slew %.1f ps" \
          $clock [llength $arrivals] $low $high [expr {$high - $low}] \
          [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $worst_slew]
}
hoc_corner_slacks
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "cells: $cells_before before, [expr {[llength [$block getInsts]] - $cells_before}] added by timing repair"
hoc_write
