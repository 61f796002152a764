# Spare cells of the release 1.2 layout: used spares against the patch table, the rest as in 1.1
source $::env(HOC_ROOT)/flow/scripts/common.tcl

# The 1.1 check runs as a whole when sourced, so only its procs and its limits are taken from it.
proc source_procs {path constants} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command] ||
        ([regexp {^\s*set\s+(\w+)\s} $command -> name] && $name in $constants)} {
      uplevel #0 $command
    }
    set command ""
  }
}

set spare_check $::env(HOC_ROOT)/scripts/check_spares.tcl
source_procs $spare_check {classes clock_ports distance_limit channel_width bucket_size}
foreach name {record spare_name island_prefix center master_area is_physical net_drivers read_csv_lines read_plan
              read_chains check_instances check_pins check_tie_nets check_clocks check_chains sram_channels
              farthest_cell cell_text write_report} {
  if {[info procs $name] eq ""} {
    puts "Error: no proc $name in $spare_check"
    exit 1
  }
}
foreach name {classes clock_ports distance_limit channel_width bucket_size} {
  if {![info exists $name]} {
    puts "Error: no $name in $spare_check"
    exit 1
  }
}

if {![info exists ::env(HOC_REPORT)] || $::env(HOC_REPORT) eq ""} {
  puts "Error: HOC_REPORT is not set"
  exit 1
}
set report_file $::env(HOC_REPORT)
file mkdir [file dirname $report_file]
file delete -force $report_file
set results {}
set failures 0

# Patch table: instance -> {master function {pin net ...}}
proc read_patch_table {path} {
  global used used_order
  set used [dict create]
  set used_order {}
  if {![file readable $path]} {
    record FAIL patch $path "cannot be read"
    return
  }
  set lines [read_csv_lines $path]
  if {![string match "#*" [lindex $lines 0]]} {
    record FAIL patch $path "line 1 is not a # comment"
  }
  if {[lindex $lines 1] ne "instance,master,function,pin,net"} {
    record FAIL patch $path "line 2 is not the header instance,master,function,pin,net"
    return
  }
  set number 2
  foreach line [lrange $lines 2 end] {
    incr number
    if {![regexp {^([^,"]+),([^,"]+),("[^"]*"|[^,"]*),([^,"]+),([^,"]+)$} $line -> name master function pin net]} {
      record FAIL patch "line $number" "unparsed: $line"
      continue
    }
    set function [string trim $function \"]
    if {![dict exists $used $name]} {
      dict set used $name [list $master $function {}]
      lappend used_order $name
    }
    lassign [dict get $used $name] first_master first_function pins
    if {$master ne $first_master} {
      record FAIL patch "line $number" "$name is $master here and $first_master above"
      continue
    }
    if {[dict exists $pins $pin]} {
      record FAIL patch "line $number" "$name/$pin listed twice"
      continue
    }
    dict set pins $pin $net
    dict set used $name [list $master $first_function $pins]
  }
  if {![dict size $used]} {
    record FAIL patch $path "no spare used"
  }
}

# A tie net is driven by a tie cell, whether an island's or the logic's own.
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# Each used spare: planned, in its 1.1 place and size, and wired as the table gives
proc check_used {reference_block} {
  global plan used used_order
  set block [hoc_block]
  foreach name $used_order {
    lassign [dict get $used $name] table_master function pins
    if {![dict exists $plan $name]} {
      record FAIL used_plan $name "used by the patch, not a spare of the plan"
      continue
    }
    lassign [dict get $plan $name] master class island
    set prefix [island_prefix $island]
    if {$table_master ne $master} {
      record FAIL used_master $name "the table gives $table_master, planned $master"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      record FAIL missing $name "used for $function, not in the layout"
      continue
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      record FAIL resized $name "$actual, planned $master"
    }
    set reference [$reference_block findInst $name]
    if {$reference eq "NULL"} {
      record FAIL moved $name "not in the 1.1 layout"
    } else {
      set place [list {*}[$inst getLocation] [$inst getOrient]]
      set reference_place [list {*}[$reference getLocation] [$reference getOrient]]
      if {$place ne $reference_place || [[$reference getMaster] getName] ne $actual} {
        record FAIL moved $name [format "%s at (%.3f, %.3f) %s, in 1.1 %s at (%.3f, %.3f) %s" $actual \
                                   [hoc_um [lindex $place 0]] [hoc_um [lindex $place 1]] [lindex $place 2] \
                                   [[$reference getMaster] getName] [hoc_um [lindex $reference_place 0]] \
                                   [hoc_um [lindex $reference_place 1]] [lindex $reference_place 2]]
      }
    }
    foreach pin [dict keys $pins] {
      if {[$inst findITerm $pin] eq "NULL"} {
        record FAIL used_pin $name "the table lists $pin, which $actual does not have"
      }
    }

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$class eq "flop" && $pin eq "CLK"} continue
      if {![dict exists $pins $pin]} {
        # pins that the patch leaves as 1.1 left them
        if {[$iterm isInputSignal] && $net_name ne "${prefix}_lo"} {
          record FAIL tie_input $name "$pin is not in the table and is on $net_name, not ${prefix}_lo"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          record FAIL output $name "$pin is not in the table and drives $net_name"
        }
        continue
      }
      set listed [dict get $pins $pin]
      if {$net_name ne $listed} {
        record FAIL used_pin $name "$pin is on $net_name, the table gives $listed"
      }
      if {[$iterm isInputSignal]} {
        if {$net ne "NULL" && [is_tie_net $net]} {
          record FAIL used_tie $name "$pin is used for $function and is on the tie net $net_name"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set drivers [net_drivers $net]
        if {$drivers ne [list [$iterm getName]]} {
          record FAIL used_output $name "$net_name has the drivers [join $drivers {, }]"
        } elseif {![net_loads $net]} {
          record FAIL used_output $name "$pin drives $net_name, which has no load"
        }
      }
    }
    record INFO used $name "$actual, $function: [join [lmap {pin net} $pins {string cat $pin " " $net}] {, }]"
  }
}

set crashed [catch {
  foreach name {HOC_INPUT HOC_REFERENCE HOC_SPARE_PLAN HOC_CHAINS HOC_PATCH_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      record FAIL input $name "not set"
      set ::env($name) ""
    }
  }
  read_plan $::env(HOC_SPARE_PLAN)
  read_chains $::env(HOC_CHAINS)
  read_patch_table $::env(HOC_PATCH_TABLE)
  foreach path [list $::env(HOC_INPUT) $::env(HOC_REFERENCE)] {
    if {![file readable $path]} {
      error "no database $path"
    }
  }
  read_db $::env(HOC_INPUT)
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(HOC_REFERENCE)
  set reference_block [[$reference_db getChip] getBlock]
  record INFO patch $::env(HOC_PATCH_TABLE) "[dict size $used] spares used; 1.1 places from $::env(HOC_REFERENCE)"

  # Deliberate faults, for the check's own failing run
  if {[info exists ::env(HOC_BREAK)] && $::env(HOC_BREAK) ne ""} {
    record INFO break $::env(HOC_BREAK) "sourced after reading the database"
    apply {{path} {source $path}} $::env(HOC_BREAK)
  }

  check_used $reference_block

  # The 1.1 rules hold for every spare the patch left alone. The plan stays whole, so that the used
  # spares are neither unplanned nor foreign loads of their island's tie net.
  set all_order $plan_order
  set unused_order {}
  set islands {}
  foreach name $all_order {
    if {![dict exists $used $name]} {
      lappend unused_order $name
    }
    lappend islands [lindex [dict get $plan $name] 2]
  }
  set islands [lsort -integer -unique $islands]
  set plan_order $unused_order
  check_instances
  check_pins
  check_tie_nets $islands
  set plan_order $all_order
  set leaves [check_clocks]
  check_chains

  # What each island has left
  foreach island $islands {
    set prefix [island_prefix $island]
    set counts [dict create]
    set taken [dict create]
    foreach name $all_order {
      lassign [dict get $plan $name] master class spare_island
      if {$spare_island != $island} continue
      if {[dict exists $used $name]} {
        dict incr taken $class
      } elseif {[dict exists $spares $name]} {
        dict incr counts $class
      }
    }
    set mix {}
    set gone {}
    foreach class $classes {
      if {[dict exists $counts $class]} {
        lappend mix "$class [dict get $counts $class]"
      } elseif {[dict exists $taken $class]} {
        lappend gone $class
      } else {
        record FAIL island_class $prefix "no $class in the layout"
      }
    }
    if {[dict size $taken]} {
      set took {}
      foreach class $classes {
        if {[dict exists $taken $class]} {
          lappend took "$class [dict get $taken $class]"
        }
      }
      set patch "; the patch took [join $took {, }]"
      if {[llength $gone]} {
        append patch ", none left of [join $gone {, }]"
      }
    } else {
      set patch ""
    }
    set tree [expr {[dict exists $leaves $island] ? "; clock from [lindex [dict get $leaves $island] 0]" : ""}]
    record INFO island $prefix "[join $mix {, }]$patch$tree"
  }

  # area of the spares left, taps, fill and decaps left out
  set unused_area 0.0
  foreach name $unused_order {
    if {[dict exists $spares $name]} {
      set unused_area [expr {$unused_area + [master_area [[dict get $spares $name] getMaster]]}]
    }
  }
  set used_area 0.0
  foreach name $used_order {
    set inst [[hoc_block] findInst $name]
    if {$inst ne "NULL"} {
      set used_area [expr {$used_area + [master_area [$inst getMaster]]}]
    }
  }
  record INFO area total [format "%d spare cells left, %.2f um2; %d used by the patch, %.2f um2" \
                            [llength $unused_order] $unused_area [dict size $used] $used_area]

  # Reach of each class over the spares left. The used spares count as logic now.
  set logic {}
  set master_kind [dict create]
  foreach inst [[hoc_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $master_kind $master_name]} {
      dict set master_kind $master_name [expr {[$master isBlock] || [is_physical $master] ? "other" : "cell"}]
    }
    if {[dict get $master_kind $master_name] eq "cell" &&
        (![string match spare_* [$inst getName]] || [dict exists $used [$inst getName]])} {
      lappend logic [list {*}[center $inst] [$inst getName]]
    }
  }
  set channels [sram_channels]
  set buckets [dict create]
  foreach cell $logic {
    lassign $cell x y
    set outside 1
    foreach box $channels {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set outside 0
        break
      }
    }
    dict lappend buckets [expr {int(floor($x / $bucket_size))}],[expr {int(floor($y / $bucket_size))}] [list {*}$cell $outside]
  }
  foreach class $classes {
    set points {}
    foreach name $unused_order {
      if {[lindex [dict get $plan $name] 1] eq $class && [dict exists $spares $name]} {
        set inst [dict get $spares $name]
        if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
          lappend points [center $inst]
        }
      }
    }
    if {![llength $points]} {
      record FAIL distance $class "no placed spare of the class left"
      continue
    }
    lassign [farthest_cell $points $buckets] all_distance all_cell outside_distance outside_cell
    if {$outside_cell eq ""} {
      error "no cell outside the SRAM channels"
    }
    record [expr {$outside_distance <= $distance_limit ? "PASS" : "FAIL"}] distance $class \
      [format "%.1f um outside the channels, from %s, limit %.0f um; %.1f um over all cells, from %s" \
         $outside_distance [cell_text $outside_cell] $distance_limit $all_distance [cell_text $all_cell]]
  }
} message]

if {$crashed} {
  puts $::errorInfo
  record FAIL script eco_check_spares "stopped: $message"
}
write_report
if {$failures} {
  exit 1
}
