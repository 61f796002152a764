# Hold slack of the final jialing_hoc at one corner in one mode, against the margin that timing
# inside a top level needs (a top reads hold inside the block 4 to 6 ps worse than the block alone)
#
# environment: HOC_ROOT, FLOW_HOME, HOC_INPUT (final odb), HOC_SPEF (its extracted parasitics),
# HOC_CORNER (SS, TT or FF), HOC_MODE (func or shift), HOC_REPORT; HOC_BREAK names a script that
# spoils the timing on purpose, for the check's own failure case.
source $::env(HOC_ROOT)/flow/scripts/common.tcl

set margin 10.0
set corner $::env(HOC_CORNER)
set mode $::env(HOC_MODE)
set report_file $::env(HOC_REPORT)
file mkdir [file dirname $report_file]
file delete -force $report_file
set results {}
set failures 0

proc record {verdict detail} {
  global results failures corner mode
  lappend results [format "%-4s %-2s %-5s %s" $verdict $corner $mode $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc hoc_hold_paths {} {
  global margin
  set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    record FAIL "no hold path found"
    return
  }
  # A later search frees these paths, so the worst one is read at once.
  set slack [expr {[get_property $worst slack]}]
  set worst_ends "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  set under [find_timing_paths -path_delay min -slack_max [expr {$margin - 1e-3}] -group_path_count 10000 \
               -endpoint_path_count 1 -sort_by_slack]
  foreach path $under {
    record FAIL [format "hold %.2f ps under %.1f ps: %s to %s" [get_property $path slack] $margin \
                   [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {![llength $under]} {
    record PASS [format "worst hold %.2f ps, margin %.1f ps: %s" $slack $margin $worst_ends]
  }
}

proc hoc_check {} {
  global corner mode hoc_corners hoc_sdc hoc_root
  if {![dict exists {SS slow TT typical FF fast} $corner]} {
    error "HOC_CORNER=$corner: use SS, TT or FF"
  }
  if {$mode ni {func shift}} {
    error "HOC_MODE=$mode: use func or shift"
  }
  set hoc_corners [list [dict get {SS slow TT typical FF fast} $corner]]
  set hoc_sdc $hoc_root/constraints/jialing_hoc_$mode.sdc
  # The parasitics come before the constraints, so that each port budget's reference register is
  # chosen on the extracted tree, as sign-off chooses it, and again after them for the output loads.
  hoc_load
  read_spef $::env(HOC_SPEF)
  set ::clock_tree_built 1
  hoc_read_sdc $hoc_sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(HOC_SPEF)

  # Every driver with a load must have parasitics, or its paths read fast. Open outputs, such as the
  # spares' and unused flop outputs, have none.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set loaded {}
  set counted 0
  foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      incr counted
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        error "unannotated driver $name is neither a pin nor a port"
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    } elseif {$line ne ""} {
      error "unexpected line in the parasitic annotation report: $line"
    }
  }
  if {$counted != 2} {
    error "unexpected parasitic annotation report: [join $annotation { / }]"
  }
  if {[llength $loaded]} {
    error "[llength $loaded] drivers with loads lack parasitics: [lrange $loaded 0 4]"
  }
  if {[info exists ::env(HOC_BREAK)]} {
    source $::env(HOC_BREAK)
  }
  hoc_hold_paths
}

if {[catch hoc_check message]} {
  record FAIL "not measured: $message"
}

set handle [open $report_file w]
foreach line $results {
  puts $line
  puts $handle $line
}
set verdict [expr {$failures ? "FAIL ($failures)" : "PASS"}]
puts "check_hold $corner $mode: $verdict"
puts $handle "check_hold $corner $mode: $verdict"
close $handle
if {$failures} {
  exit 1
}
