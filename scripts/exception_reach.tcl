# Reach of each timing exception of one mode: the endpoints that its paths end on, by endpoint pin
# and by startpoint, and for case analysis the endpoints in the held port's fan-out.
#
# environment: HOC_ROOT, FLOW_HOME, HOC_INPUT (final odb), HOC_SDC (the mode's SDC), HOC_MODE,
# HOC_OUT (report file)
source $::env(HOC_ROOT)/flow/scripts/common.tcl

set mode $::env(HOC_MODE)
set sdc_file $::env(HOC_SDC)
set report [open $::env(HOC_OUT) w]

proc say {line} {
  global report
  puts $line
  puts $report $line
}

# Timing needs no parasitics here: the reach of an exception is structural.
source $hoc_platform/liberty_suppressions.tcl
hoc_read_libraries
read_db $::env(HOC_INPUT)
set ::clock_tree_built 1
hoc_read_sdc $sdc_file
set_propagated_clock [all_clocks]

# exception commands of the SDC, one a line
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups}
set other_commands {create_clock create_generated_clock set_clock_uncertainty set_driving_cell set_load
  set_timing_derate source set set_input_delay set_output_delay}
set handle [open $sdc_file]
set lines [split [read $handle] "\n"]
close $handle
set exceptions {}
set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} continue
  if {[string index $text end] eq "\\"} {
    error "$sdc_file:$number: continued lines are not read by this script"
  }
  set command [lindex [split $text] 0]
  if {$command in $exception_commands} {
    lappend exceptions [list $number $text]
  } elseif {$command ni $other_commands} {
    error "$sdc_file:$number: unknown command $command"
  }
}

# The exception's own arguments, with its object lists evaluated as the SDC reader did
namespace eval reach {
  variable arguments {}
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
    set_disable_timing set_clock_groups} {
    proc $command {args} "variable arguments; set arguments \[list $command {*}\$args\]"
  }
}

proc endpoint_key {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port [get_property $pin direction]"
  }
  set cell [get_cells -of_objects $pin]
  return "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
}

proc start_key {path} {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  set cell [get_cells -of_objects $pin]
  return "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
}

# The timer's object handles end in their type.
proc hoc_all_clocks {objects} {
  foreach object $objects {
    if {![string match *_p_Clock $object]} {
      return 0
    }
  }
  return [llength $objects]
}

proc histogram {counts} {
  set parts {}
  foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend parts "$value $key"
  }
  return [join $parts ", "]
}

# every endpoint with a path, either side
set timed {}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path endpoint]] 1
  }
}
say "mode $mode: [dict size $timed] timed endpoints, [llength $exceptions] exceptions in $sdc_file"

set union {}
set failures 0
foreach entry $exceptions {
  lassign $entry number text
  namespace eval reach $text
  set arguments $reach::arguments
  set command [lindex $arguments 0]
  say ""
  say "line $number: $text"

  if {$command eq "set_case_analysis"} {
    lassign [lrange $arguments 1 end] value objects
    set endpoints {}
    foreach pin [get_fanout -from $objects -endpoints_only -flat -trace_arcs all] {
      dict incr endpoints [endpoint_key $pin]
    }
    set count [tcl::mathop::+ 0 {*}[dict values $endpoints]]
    say "  fan-out of the held port: $count endpoints: [histogram $endpoints]"
    if {!$count} {
      say "  FAIL: the held port reaches no endpoint"
      incr failures
    }
    continue
  }

  # path exceptions: the same -from, -through and -to, one path an endpoint
  # Clocks in -from or -to are applied to each path's launch and capture clock afterwards, since
  # find_timing_paths found nothing for -from and -through clocks once it had run other filters.
  set filter {}
  set clocks {-from {} -to {}}
  for {set index 1} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to} && [hoc_all_clocks [lindex $arguments $index+1]]} {
      dict set clocks $word [lmap clock [lindex $arguments [incr index]] {get_name $clock}]
    } elseif {$word in {-from -to -through}} {
      lappend filter $word [lindex $arguments [incr index]]
    } elseif {$word in {-setup -hold -ignore_clock_latency -start -end -rise -fall}} {
    } elseif {[string is double -strict $word]} {
    } else {
      error "line $number: option $word is not read by this script"
    }
  }
  set endpoints {}
  set starts {}
  set names {}
  foreach path [find_timing_paths -path_delay max {*}$filter -group_path_count 10000000 -endpoint_path_count 1] {
    set launch [dict get $clocks -from]
    set capture [dict get $clocks -to]
    if {[llength $launch] && [get_name [get_property $path startpoint_clock]] ni $launch} continue
    if {[llength $capture] && [get_name [get_property $path endpoint_clock]] ni $capture} continue
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {[dict exists $names $name]} continue
    dict set names $name 1
    dict set union $name 1
    dict incr endpoints [endpoint_key $endpoint]
    dict incr starts [start_key $path]
  }
  say "  [dict size $names] endpoints"
  say "  at: [histogram $endpoints]"
  say "  from: [histogram $starts]"
  if {[dict size $names] <= 60} {
    say "  endpoints: [lsort [dict keys $names]]"
  }
  if {![dict size $names]} {
    say "  FAIL: the exception reaches no endpoint"
    incr failures
  }
}

say ""
say "mode $mode: [dict size $union] endpoints under a path exception of [dict size $timed] timed"
close $report
if {$failures} {
  puts "EXCEPTION_REACH: FAIL"
  exit 1
}
puts "EXCEPTION_REACH: PASS"
