# Placed timing, area and congestion of jialing_hoc at the slow corner
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load
set block [hoc_block]
set reports $::env(HOC_REPORTS)
file mkdir $reports
estimate_parasitics -placement

# timing by clock
set summary [open $reports/summary.txt w]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $reports/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
report_tns > $reports/tns.rpt
report_worst_slack -max > $reports/worst_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
foreach group {core_clk fabric_clk {path delay}} {
  set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [lindex [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1] 0]
  if {$worst eq ""} {
    puts $summary [format "%-12s no paths" $group]
    continue
  }
  puts $summary [format "%-12s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints  worst from %s to %s" $group \
                   [get_property $worst slack] $total [llength $ends] \
                   [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
set hold [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
puts $summary [format "%-12s worst hold %.1f ps, from %s to %s (before the clock tree)" all [get_property $hold slack] \
                 [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]

set handle [open $reports/electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $handle]]
close $handle
puts $summary "electrical   $violations slew, capacitance and fanout violations at pins"

# area over the L
set counts {}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set l_area [hoc_figure l_area]
puts $summary [format "cells        %d, %.1f um2 (taps and buffers included), macros %.1f um2" $cell_count $cell_area $macro_area]
puts $summary [format "utilization  %.1f%% of the %.1f um2 L" [expr {100.0 * ($cell_area + $macro_area) / $l_area}] $l_area]
puts $summary [format "Vt mix       LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $counts L] [dict get $counts R] \
                 [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cell_count}]]

# congestion, from a global route that is not kept
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
# The congestion report is only written where tiles overflow.
if {[file exists $reports/congestion.rpt]} {
  puts $summary "congestion   [llength [split [string trim [exec cat $reports/congestion.rpt]] \n]] lines in congestion.rpt"
} else {
  puts $summary "congestion   no overflowing tile in global routing"
}
close $summary
puts [exec cat $reports/summary.txt]
