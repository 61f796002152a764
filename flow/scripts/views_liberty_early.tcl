# Early Liberty view of jialing_hoc at one corner, from the late view of the same corner
source $::env(HOC_ROOT)/flow/scripts/common.tcl

# write_timing_model keeps the latest arrival at each output and has no option for the earliest, so
# we take the late view and move each clock-to-output table by the block's own early-late difference.
# The session times the block as write_timing_model does: no port delays, port loads, derates or
# clock latencies from the SDC. Both views are nominal, so that a top's own derates apply to each alike.
set corner $::env(HOC_CORNER)
set hoc_corners [list [dict get {SS slow TT typical FF fast} $corner]]
source $hoc_platform/liberty_suppressions.tcl
hoc_read_libraries
read_db $::env(HOC_INPUT)

# SDC with the commands that write_timing_model sets aside
set ::clock_tree_built 1
set set_aside {set_input_delay set_output_delay set_load set_timing_derate set_clock_latency}
foreach command $set_aside {
  rename ::$command ::hoc_saved_$command
  proc ::$command {args} {}
}
set failed [catch {hoc_read_sdc $::env(HOC_SDC)} message]
foreach command $set_aside {
  rename ::$command {}
  rename ::hoc_saved_$command ::$command
}
if {$failed} {
  error $message
}
set_propagated_clock [all_clocks]
read_spef $::env(HOC_SPEF)

# Clock port of each clock, as the view's related_pin names it
set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock [sta::get_name $clock] has [llength $sources] sources"
  }
  dict set clock_ports [sta::get_name $clock] [get_full_name [lindex $sources 0]]
}

# Arrival at every output as write_timing_model finds it: for each launching clock edge and output
# edge, the latest (max) or earliest (min) path, less the clock edge's time, in ps.
proc hoc_output_arrivals {side} {
  global clock_ports
  sta::find_timing -full_update
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
          error "$name: no launching clock in the tag [$path tag]"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
        set key [list $name [dict get $clock_ports $clock] $edge $rf]
        if {[dict exists $found $key]} {
          set time [tcl::mathfunc::$side $time [dict get $found $key]]
        }
        dict set found $key $time
      }
      $paths finish
    }
  }
  return $found
}

set late [hoc_output_arrivals max]
set early [hoc_output_arrivals min]

# Linear in load, as OpenSTA reads a one-axis table, and extended past its ends
proc hoc_table_at {loads values load} {
  set last [expr {[llength $loads] - 1}]
  set index 0
  while {$index < $last - 1 && $load > [lindex $loads [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $loads $index [expr {$index + 1}]] load1 load2
  lassign [lrange $values $index [expr {$index + 1}]] value1 value2
  return [expr {$value1 + ($value2 - $value1) * ($load - $load1) / ($load2 - $load1)}]
}

proc hoc_numbers {text} {
  return [lmap word [split [string map {" " ""} $text] ,] {expr {double($word)}}]
}

# Each table holds the late arrival at the pin's own load (its capacitance attribute), so it must
# give back the late arrival found above. A miss means that this session does not time the block as
# write_timing_model did, and the early figures would not be on the same footing.
set handle [open $::env(HOC_LATE)]
set lines [split [read $handle] \n]
close $handle
set output {}
set pin ""
set pin_load ""
set related ""
set type ""
set table ""
set loads {}
set moved 0
set worst_miss 0.0
set changes {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set pin_load ""
    set type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance] && $pin ne ""} {
    set pin_load $capacitance
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set table ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|\w+_constraint)\(} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> text]} {
    set loads [hoc_numbers $text]
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head text tail]
            && $table in {cell_rise cell_fall}} {
    if {$type in {rising_edge falling_edge}} {
      set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set key [list $pin $related $edge $rf]
      if {![dict exists $late $key] || ![dict exists $early $key]} {
        error "$pin: the view has a $type arc from $related with no $rf path in the block"
      }
      if {$pin_load eq "" || [llength $loads] < 2} {
        error "$pin: no capacitance or load axis before the $table table"
      }
      set values [hoc_numbers $text]
      set miss [expr {abs([hoc_table_at $loads $values $pin_load] - [dict get $late $key])}]
      set worst_miss [expr {max($worst_miss, $miss)}]
      if {$miss > 0.05} {
        error [format "%s %s: the late view gives %.3f ps at %.4f fF, this session %.3f ps" $pin $table \
                 [hoc_table_at $loads $values $pin_load] $pin_load [dict get $late $key]]
      }
      set shift [expr {[dict get $early $key] - [dict get $late $key]}]
      set line "$head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail"
      lappend changes [list $pin $rf [dict get $late $key] [dict get $early $key]]
      incr moved
      dict unset late $key
    } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
      error "$pin: a $type arc, which this script does not handle"
    }
  }
  lappend output $line
}
if {[dict size $late]} {
  error "[dict size $late] output edges timed in the block have no arc in the late view: [lrange [dict keys $late] 0 3]"
}
if {!$moved} {
  error "no clock-to-output table in $::env(HOC_LATE)"
}

# library name and generator
set text [join $output \n]
set late_name [file tail $::env(HOC_LATE)]
if {![regsub {library \(jialing_hoc_(\w+)\)} $text "library (jialing_hoc_\\1_early)" text]} {
  error "no library name in $::env(HOC_LATE)"
}
set comment "generated by flow/scripts/views_liberty_early.tcl from $late_name and the final layout:\
clock-to-output delays of the earliest path, everything else as in $late_name"
if {![regsub {comment +: "[^"]*";} $text "comment : \"$comment\";" text]} {
  error "no comment line in $::env(HOC_LATE)"
}
set handle [open $::env(HOC_OUTPUT) w]
puts -nonewline $handle $text
close $handle

# summary for the log
puts [format "views_liberty_early %s: %d tables moved, late view agrees with this session within %.3f ps" \
        $corner $moved $worst_miss]
foreach change [lsort -index 0 $changes] {
  lassign $change pin rf late_ps early_ps
  puts [format "  %-22s %s late %8.2f early %8.2f" $pin $rf $late_ps $early_ps]
}
