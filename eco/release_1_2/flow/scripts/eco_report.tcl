# Timing of the release 1.2 ECO at the slow and fast corners on its extracted parasitics: the whole
# block, the paths through the patch's cells and the irq output
source $::env(HOC_ROOT)/flow/scripts/common.tcl

set hoc_corners {slow fast}
hoc_load
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
hoc_read_parasitics $::env(HOC_SPEF)

set report [open $::env(HOC_REPORT) w]
proc line {text} {
  upvar report report
  puts $report $text
  puts $text
}

# The patch's cells are the spares that the patch table names
set cells {}
set table [open $::env(HOC_PATCH_TABLE)]
foreach row [lrange [split [read $table] "\n"] 2 end] {
  if {$row ne ""} {
    dict set cells [lindex [split $row ","] 0] 1
  }
}
close $table
set patch_pins {}
foreach cell [dict keys $cells] {
  lappend patch_pins {*}[get_pins -of_objects [get_cells $cell] -filter "direction == output"]
}

# Worst path of a search as "slack (start to end)"; a search that finds nothing fails the stage
proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "eco report: no path for $args"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property [lindex [get_property $path points] end] arrival]]
}

foreach corner $hoc_corners {
  foreach side {max min} {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    lassign [worst -path_delay $side -scenes $corner] block_slack
    lassign [worst -path_delay $side -scenes $corner -through $patch_pins] new_slack new_start new_end
    lassign [worst -path_delay $side -scenes $corner -to [get_ports irq]] irq_slack irq_start irq_end irq_arrival
    line [format "%-4s %-5s block %7.1f ps, patch paths %7.1f ps (%s to %s), irq %7.1f ps (arrival %.1f ps)" \
            $corner $name $block_slack $new_slack $new_start $new_end $irq_slack $irq_arrival]
  }
}
foreach corner $hoc_corners {
  report_checks -path_delay max -scenes $corner -through $patch_pins -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $corner -through $patch_pins -format full_clock_expanded -digits 1
}
close $report
