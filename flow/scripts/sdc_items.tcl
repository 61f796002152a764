# Single constraints of an SDC file, so that two files can be compared whatever their wording

namespace eval sdc_items {
  variable exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing}
  variable finders {get_ports port get_pins pin get_cells cell get_nets net get_clocks clock get_lib_cells libcell}
  variable commands {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_case_analysis
    set_driving_cell set_load set_timing_derate set_input_delay set_output_delay set_false_path set_max_delay
    set_min_delay set_multicycle_path set_clock_groups set_disable_timing set_max_transition set_max_fanout
    set_max_capacitance set_units}
}

# Complete commands of a file as {line reason above text}. A command's reason is the nearest block of
# comments above it in its paragraph, so a comment may stand above a few related commands, and above
# tells whether that block ends on the line right above the command.
proc sdc_items::commands {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set found {}
  set reason {}
  set effective {}
  set previous {}
  set in_comment 0
  set text ""
  set number 0
  foreach line $lines {
    incr number
    set trimmed [string trim $line]
    if {$text eq ""} {
      if {$trimmed eq ""} {
        set reason {}
        set in_comment 0
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        if {!$in_comment} {
          set reason {}
        }
        if {![regexp {^#+$} $trimmed]} {
          lappend reason $trimmed
        }
        set in_comment 1
        continue
      }
      # A reason that points back ("as above", "likewise", "the same") takes the reason before it
      # along, since the written file orders the commands otherwise.
      if {$in_comment} {
        set effective $reason
        if {[regexp -nocase {as above|likewise|^# the same} [join $reason " "]]} {
          set effective [concat $previous $reason]
        }
        set previous $effective
      } elseif {![llength $reason]} {
        set effective {}
      }
      set above $in_comment
      set in_comment 0
      set start $number
    }
    append text $line \n
    if {[string index $line end] ne "\\" && [info complete $text]} {
      lappend found [list $start $effective $above $text]
      set text ""
    }
  }
  if {$text ne ""} {
    error "$file: incomplete command at line $start"
  }
  return $found
}

# Reads a file in a safe interpreter whose finders look the names up in the loaded design. Returns
# {items commands}: items maps each single constraint to its value, and commands holds
# {line reason above name keys} for every command, keys being the items that it set. Every command that is
# not an SDC command of the list above fails, except plain Tcl and a source, which is kept as an item.
# references maps a clock to the reference pin that at_mean_arrival chose for it.
proc sdc_items::load {file {references {}}} {
  variable finders
  variable commands
  variable items {}
  variable current {}
  set reader [interp create -safe]
  foreach {finder kind} $finders {
    interp alias $reader $finder {} sdc_items::find $kind
  }
  interp alias $reader all_inputs {} sdc_items::find_all port all_inputs
  interp alias $reader all_outputs {} sdc_items::find_all port all_outputs
  interp alias $reader all_clocks {} sdc_items::find_all clock all_clocks
  interp alias $reader current_design {} sdc_items::ignore
  interp alias $reader source {} sdc_items::record source
  interp alias $reader at_mean_arrival {} sdc_items::reference $references
  foreach command $commands {
    interp alias $reader $command {} sdc_items::record $command
  }
  set listed {}
  foreach command [sdc_items::commands $file] {
    lassign $command line reason above text
    set current {}
    if {[catch {$reader eval $text} message]} {
      interp delete $reader
      error "$file:$line: $message"
    }
    regexp {^\s*(\S+)} $text -> name
    lappend listed [list $line $reason $above $name $current]
  }
  interp delete $reader
  return [list $items $listed]
}

proc sdc_items::ignore {args} {
  return ""
}

proc sdc_items::name {kind object} {
  if {$kind in {clock libcell}} {
    return $kind:[get_name $object]
  }
  return $kind:[get_full_name $object]
}

proc sdc_items::find {kind args} {
  set patterns {}
  foreach word $args {
    if {[string match -* $word]} {
      error "get_${kind}s: option $word is not handled"
    }
    lappend patterns {*}$word
  }
  set finder [dict get {port get_ports pin get_pins cell get_cells net get_nets clock get_clocks libcell get_lib_cells} $kind]
  set names {}
  foreach pattern $patterns {
    set objects [$finder -quiet $pattern]
    if {![llength $objects]} {
      error "$finder $pattern matches nothing"
    }
    foreach object $objects {
      lappend names [sdc_items::name $kind $object]
    }
  }
  return [lsort -unique $names]
}

proc sdc_items::find_all {kind command args} {
  return [lsort -unique [lmap object [$command {*}$args] {sdc_items::name $kind $object}]]
}

proc sdc_items::reference {references clock} {
  if {![dict exists $references $clock]} {
    error "at_mean_arrival $clock: no reference pin was recorded for the clock"
  }
  return [list -clock clock:$clock -reference_pin pin:[dict get $references $clock]]
}

# Words that name objects, found ones with their kind, bare names as the given kind
proc sdc_items::objects {words kind} {
  set found {}
  foreach word [sdc_items::flatten $words] {
    if {[regexp {^(port|pin|cell|net|clock|libcell):} $word]} {
      lappend found $word
    } else {
      lappend found $kind:$word
    }
  }
  return [lsort -unique $found]
}

proc sdc_items::flatten {words} {
  set flat {}
  foreach word $words {
    if {![llength $word]} {
      continue
    }
    if {[llength $word] > 1} {
      lappend flat {*}[sdc_items::flatten $word]
    } else {
      lappend flat [lindex $word 0]
    }
  }
  return $flat
}

# Flags, keyed options (a key may repeat) and positional words
proc sdc_items::parse {command words flags keys} {
  set options {}
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {$word in $keys} {
      dict lappend options $word [lindex $words [incr index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "$command: option $word is not handled"
    } else {
      lappend rest $word
    }
  }
  return [list $options $rest]
}

# The flags given from a group, or all of the group when none is given
proc sdc_items::choice {options group} {
  set chosen [lmap flag $group {expr {[dict exists $options $flag] ? $flag : [continue]}}]
  return [expr {[llength $chosen] ? $chosen : $group}]
}

proc sdc_items::option {options key default} {
  return [expr {[dict exists $options $key] ? [lindex [dict get $options $key] 0] : $default}]
}

proc sdc_items::set_item {key value} {
  variable items
  variable current
  dict set items $key $value
  lappend current $key
}

proc sdc_items::number {value} {
  if {![string is double -strict $value]} {
    error "$value is not a number"
  }
  return [expr {double($value)}]
}

proc sdc_items::record {command args} {
  variable items
  switch -- $command {
    source {
      sdc_items::set_item [list source [lindex $args end]] 1
    }
    set_units {
      lassign [sdc_items::parse $command $args {} {-time -capacitance -resistance -voltage -current -power}] options
      dict for {key value} $options {
        sdc_items::set_item [list units $key] [lindex $value 0]
      }
    }
    create_clock {
      lassign [sdc_items::parse $command $args {-add} {-name -period -waveform -comment}] options rest
      set period [sdc_items::number [sdc_items::option $options -period ""]]
      set sources [sdc_items::objects $rest port]
      set name [sdc_items::option $options -name [lindex [split [lindex $sources 0] :] 1]]
      set waveform [lmap edge [sdc_items::option $options -waveform [list 0 [expr {$period / 2}]]] {sdc_items::number $edge}]
      sdc_items::set_item [list clock clock:$name] [list $period $waveform $sources [dict exists $options -add]]
    }
    set_clock_uncertainty {
      lassign [sdc_items::parse $command $args {-setup -hold -rise -fall} {}] options rest
      set value [sdc_items::number [lindex $rest 0]]
      foreach side [sdc_items::choice $options {-setup -hold}] {
        foreach object [sdc_items::objects [lrange $rest 1 end] clock] {
          sdc_items::set_item [list uncertainty $side $object] $value
        }
      }
    }
    set_propagated_clock {
      foreach object [sdc_items::objects $args clock] {
        sdc_items::set_item [list propagated $object] 1
      }
    }
    set_case_analysis {
      set value [dict get {0 0 zero 0 1 1 one 1 rise rise rising rise fall fall falling fall} [lindex $args 0]]
      foreach object [sdc_items::objects [lrange $args 1 end] port] {
        sdc_items::set_item [list case_analysis $object] $value
      }
    }
    set_driving_cell {
      lassign [sdc_items::parse $command $args {-rise -fall -min -max -dont_scale -no_design_rule} \
                 {-lib_cell -library -pin -from_pin -multiply_by -input_transition_rise -input_transition_fall}] options rest
      foreach port [sdc_items::objects $rest port] {
        foreach edge [sdc_items::choice $options {-rise -fall}] {
          foreach side [sdc_items::choice $options {-min -max}] {
            set transition [sdc_items::number [sdc_items::option $options -input_transition[string map {- _} $edge] 0]]
            sdc_items::set_item [list driving_cell $port $edge $side] [list [sdc_items::option $options -lib_cell ""] \
              [sdc_items::option $options -pin ""] [sdc_items::option $options -from_pin ""] $transition \
              [sdc_items::number [sdc_items::option $options -multiply_by 1]] [dict exists $options -dont_scale] \
              [dict exists $options -no_design_rule]]
          }
        }
      }
    }
    set_load {
      lassign [sdc_items::parse $command $args {-rise -fall -min -max -pin_load -wire_load -subtract_pin_load} {}] options rest
      set kind [expr {[dict exists $options -wire_load] ? "wire" : "pin"}]
      foreach object [sdc_items::objects [lrange $rest 1 end] port] {
        foreach edge [sdc_items::choice $options {-rise -fall}] {
          foreach side [sdc_items::choice $options {-min -max}] {
            sdc_items::set_item [list load $kind $object $edge $side] [sdc_items::number [lindex $rest 0]]
          }
        }
      }
    }
    set_timing_derate {
      lassign [sdc_items::parse $command $args {-early -late -rise -fall -clock -data -cell_delay -cell_check -net_delay} {}] options rest
      set objects [expr {[llength $rest] > 1 ? [sdc_items::objects [lrange $rest 1 end] cell] : "design"}]
      # As OpenSTA reads it: no type flag means cell and net delays for the design, cell delays for an object.
      set types [lmap flag {-cell_delay -cell_check -net_delay} {expr {[dict exists $options $flag] ? $flag : [continue]}}]
      if {![llength $types]} {
        set types [expr {$objects eq "design" ? {-cell_delay -net_delay} : {-cell_delay}}]
      }
      foreach object $objects {
        foreach type $types {
          foreach side [sdc_items::choice $options {-early -late}] {
            foreach path [sdc_items::choice $options {-clock -data}] {
              foreach edge [sdc_items::choice $options {-rise -fall}] {
                sdc_items::set_item [list derate $object $type $side $path $edge] [sdc_items::number [lindex $rest 0]]
              }
            }
          }
        }
      }
    }
    set_input_delay -
    set_output_delay {
      lassign [sdc_items::parse $command $args {-rise -fall -min -max -add_delay -clock_fall -network_latency_included \
                                                 -source_latency_included} {-clock -reference_pin}] options rest
      set clock [sdc_items::objects [sdc_items::option $options -clock ""] clock]
      set reference [expr {[dict exists $options -reference_pin] ? [sdc_items::objects [dict get $options -reference_pin] pin] : ""}]
      set value [list [sdc_items::number [lindex $rest 0]] $reference [dict exists $options -network_latency_included] \
                   [dict exists $options -source_latency_included]]
      set clock_edge [expr {[dict exists $options -clock_fall] ? "fall" : "rise"}]
      foreach port [sdc_items::objects [lrange $rest 1 end] port] {
        foreach edge [sdc_items::choice $options {-rise -fall}] {
          foreach side [sdc_items::choice $options {-min -max}] {
            # Without -add_delay a delay replaces the port's delays of every clock.
            if {![dict exists $options -add_delay]} {
              foreach key [dict keys $items] {
                if {[lindex $key 0] eq $command && [lindex $key 1] eq $port && [lrange $key 4 5] eq [list $edge $side]} {
                  dict unset items $key
                }
              }
            }
            sdc_items::set_item [list $command $port $clock $clock_edge $edge $side] $value
          }
        }
      }
    }
    set_false_path -
    set_max_delay -
    set_min_delay -
    set_multicycle_path {
      lassign [sdc_items::parse $command $args {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path} \
                 {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -comment}] options rest
      foreach key {-rise_from -fall_from -rise_to -fall_to -rise_through -fall_through} {
        if {[dict exists $options $key]} {
          error "$command: option $key is not handled"
        }
      }
      set flags [lsort [lmap flag {-setup -hold -rise -fall -start -end -ignore_clock_latency} {
        expr {[dict exists $options $flag] ? $flag : [continue]}}]]
      set value [expr {[llength $rest] ? [sdc_items::number [lindex $rest 0]] : 1}]
      set through [lmap group [expr {[dict exists $options -through] ? [dict get $options -through] : {}}] {sdc_items::objects $group pin}]
      set starts [expr {[dict exists $options -from] ? [sdc_items::objects [dict get $options -from] clock] : "*"}]
      set ends [expr {[dict exists $options -to] ? [sdc_items::objects [dict get $options -to] clock] : "*"}]
      foreach start $starts {
        foreach end $ends {
          sdc_items::set_item [list $command $flags $start $end $through] $value
        }
      }
    }
    default {
      error "$command is not compared; extend flow/scripts/sdc_items.tcl"
    }
  }
  return ""
}

# The difference of two item sets as {missing added changed}, each a list of keys
proc sdc_items::compare {first second} {
  set missing {}
  set changed {}
  dict for {key value} $first {
    if {![dict exists $second $key]} {
      lappend missing $key
    } elseif {![sdc_items::same $value [dict get $second $key]]} {
      lappend changed $key
    }
  }
  set added [lmap key [dict keys $second] {expr {[dict exists $first $key] ? [continue] : $key}}]
  return [list $missing $added $changed]
}

# Values equal word by word, numbers to a part in a million
proc sdc_items::same {first second} {
  if {[llength $first] != [llength $second]} {
    return 0
  }
  foreach a $first b $second {
    if {[string is double -strict $a] && [string is double -strict $b]} {
      if {abs($a - $b) > 1e-6 * max(1.0, abs($a))} {
        return 0
      }
    } elseif {[llength $a] > 1 || [llength $b] > 1} {
      if {![sdc_items::same $a $b]} {
        return 0
      }
    } elseif {$a ne $b} {
      return 0
    }
  }
  return 1
}
