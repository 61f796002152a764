# Global routing of jialing_hoc and timing on its parasitics
source $::env(HOC_ROOT)/flow/scripts/common.tcl

# Hold is repaired at both corners, as sign-off checks it.
set hoc_corners {slow fast}
hoc_load
set block [hoc_block]
set output_base [file rootname $::env(HOC_OUTPUT)]

# Signals and clocks stay on M7 and below (hoc_set_layers), since M8 and M9 carry the supplies. The
# adjustment is the one that placement's congestion estimate used.
set_global_routing_layer_adjustment M2-M7 0.25
set congestion_report $output_base.congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report

# Timing with the tree built and global-route parasitics. The constraints are read again once the
# parasitics are in, so that the port delays refer to the registers' mean arrival on this layout.
estimate_parasitics -global_routing
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

puts "before repair"
hoc_corner_slacks
report_tns

# repair on global-route parasitics
# Routed wires cost setup on long nets that the placement estimate had short (run P5). The resizer
# routes its own changes, and the legalizer's moves are routed between the incremental marks. The scan
# enable is lifted for slews and hold, as in the earlier stages. Hold keeps the ECO's margin of 12 ps
# (eco.tcl), so that the routed block needs few hold buffers more.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
hoc_repair_hold 12
set_case_analysis 0 [get_ports scan_en]
hoc_global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
hoc_check_supplies
estimate_parasitics -global_routing

puts "after repair"

hoc_corner_slacks
report_tns
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold

foreach clock {core_clk fabric_clk} {
  set arrivals {}
  set worst_slew 0.0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts [format "%s: %d clock pins, late arrival %.1f to %.1f ps, mean %.1f ps, worst slew %.1f ps" $clock \
          [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
          [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $worst_slew]
}

# no guide above M7
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr high_nets
      break
    }
  }
}

write_guides $output_base.guide
hoc_write

# The router writes its congestion report only where tiles overflow.
if {$high_nets} {
  error "$high_nets nets have global-route guides above M7"
}
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "global routing overflows, see $congestion_report"
}
puts "global route: no overflow, no guide above M7"
