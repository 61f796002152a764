# Checks that stop the flow

namespace eval hoc {
  variable finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
}

# A pattern that matches nothing is only a warning in OpenSTA, so during read_sdc each finder is
# wrapped to stop the flow on it instead.
proc hoc::strict_find {finder args} {
  set flags {}
  set patterns {}
  set whole 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -glob -- $word {
      -of_objects -
      -filter {
        set whole 1
        lappend flags $word [lindex $args [incr index]]
      }
      -hsc {
        lappend flags $word [lindex $args [incr index]]
      }
      -* {
        lappend flags $word
      }
      default {
        lappend patterns {*}$word
      }
    }
  }
  if {!$whole} {
    foreach pattern $patterns {
      if {![llength [hoc::original_$finder -quiet {*}$flags $pattern]]} {
        error "SDC: $finder $pattern matches nothing"
      }
    }
  }
  set found [hoc::original_$finder {*}$args]
  if {![llength $found]} {
    error "SDC: $finder $args matches nothing"
  }
  return $found
}

proc hoc_read_sdc {file} {
  foreach finder $hoc::finders {
    rename ::$finder ::hoc::original_$finder
    proc ::$finder {args} "return \[hoc::strict_find $finder {*}\$args\]"
  }
  set failed [catch {read_sdc $file} message]
  foreach finder $hoc::finders {
    rename ::$finder {}
    rename ::hoc::original_$finder ::$finder
  }
  if {$failed} {
    error "reading $file: $message"
  }
}

# Every endpoint must be timed, and every register clocked once, with no loop.
proc hoc_check_constraints {} {
  set problems [sta::check_timing_cmd 0 0 1 1 1 1 1]
  foreach problem $problems {
    puts "Error: [lindex $problem 0]"
    foreach object [lrange $problem 1 20] {
      puts "  $object"
    }
  }
  if {[llength $problems]} {
    error "check_setup found [llength $problems] kinds of unconstrained or badly clocked paths"
  }
  puts "check_setup: clean"
}

# Macros lie inside the core, outside the notch, on the manufacturing grid, fixed, in an allowed
# orientation, and overlap neither each other nor any row, where cells could be placed on them.
proc hoc_check_macros {} {
  set block [hoc_block]
  set grid [hoc_to_dbu 0.001]
  set core [$block getCoreArea]
  lassign [hoc_notch] notch_x1 notch_y1 notch_x2 notch_y2
  set notch [list [hoc_to_dbu $notch_x1] [hoc_to_dbu $notch_y1] [hoc_to_dbu $notch_x2] [hoc_to_dbu $notch_y2]]
  set macros {}
  set errors 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      puts "Error: macro $name is $status, not fixed"
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Error: macro $name leaves the core"
      incr errors
    }
    if {[$box xMax] > [lindex $notch 0] && [$box xMin] < [lindex $notch 2] && [$box yMax] > [lindex $notch 1] && [$box yMin] < [lindex $notch 3]} {
      puts "Error: macro $name lies in the notch"
      incr errors
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "Error: macro $name is off the manufacturing grid"
      incr errors
    }
    if {[$inst getOrient] ni {R0 R180 MX MY R90 R270 MXR90 MYR90}} {
      puts "Error: macro $name has orientation [$inst getOrient]"
      incr errors
    }
    foreach row [$block getRows] {
      if {[hoc::overlap $box [$row getBBox]]} {
        puts "Error: macro $name lies on row [$row getName]"
        incr errors
        break
      }
    }
  }
  if {![llength $macros]} {
    puts "Error: no macros in the design"
    incr errors
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [lindex $macros $j]
      if {[hoc::overlap [$first getBBox] [$second getBBox]]} {
        puts "Error: macros [$first getName] and [$second getName] overlap"
        incr errors
      }
    }
  }
  if {$errors} {
    error "$errors illegal macro placements"
  }
  puts "macros: [llength $macros] placed legally"
}

proc hoc::overlap {first second} {
  return [expr {[$first xMax] > [$second xMin] && [$second xMax] > [$first xMin] && [$first yMax] > [$second yMin] && [$second yMax] > [$first yMin]}]
}

# Every supply pin of every instance is on a supply net of its own kind, and each supply net reaches
# its pins through the grid. Before legalisation only fixed instances can touch the rails.
proc hoc_check_supplies {{stage placed}} {
  set block [hoc_block]
  set errors 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        if {$errors < 20} {
          puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
        incr errors
      } elseif {[$net getSigType] ne $type} {
        if {$errors < 20} {
          puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
        incr errors
      }
    }
  }
  if {$errors} {
    error "$errors supply pins unconnected"
  }
  set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$options]} {
      error "check_power_grid failed on $net"
    }
  }
  puts "supplies: every supply pin connected"
}
