# Spare-cell islands of the final jialing_hoc layout against the spare plan
source $::env(HOC_ROOT)/flow/scripts/common.tcl

set classes {inv buf nand2 nor2 and2 or2 xor2 xnor2 aoi21 oai21 ao22 aoi22 flop tielo tiehi}
set clock_ports {core_clk fabric_clk}

# Every cell outside the SRAM channels must have a spare of each class within this distance,
# centre to centre.
set distance_limit 30.0
# Channels as the spare stage keeps them out: gaps under 20 um between SRAMs, or between an SRAM
# and the core's edge.
set channel_width 20.0
set bucket_size 8.0

if {![info exists ::env(HOC_REPORT)] || $::env(HOC_REPORT) eq ""} {
  puts "Error: HOC_REPORT is not set"
  exit 1
}
set report_file $::env(HOC_REPORT)
file mkdir [file dirname $report_file]
file delete -force $report_file

set results {}
set failures 0

proc record {verdict check subject detail} {
  global results failures
  lappend results [string trimright [format "%-4s  %-12s  %-22s  %s" $verdict $check $subject $detail]]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# spare name: {island class}, or {} for a name out of the scheme
proc spare_name {name} {
  global classes
  if {[regexp {^spare_i([0-9]{2})_(tielo|tiehi)$} $name -> island class] || \
      [regexp {^spare_i([0-9]{2})_([a-z0-9]+)_[1-9][0-9]*$} $name -> island class]} {
    if {$class in $classes} {
      return [list [scan $island %d] $class]
    }
  }
  return {}
}

proc island_prefix {island} {
  return [format spare_i%02d $island]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [hoc_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [hoc_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc master_area {master} {
  return [expr {[hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
}

# tap, fill or decap
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Drivers of a net: output pins and input ports
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "port [$bterm getName]"
    }
  }
  return $drivers
}

proc read_csv_lines {path} {
  set handle [open $path r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  return $lines
}

# Plan: instance -> {master class island clock}
proc read_plan {path} {
  global plan plan_order
  set plan [dict create]
  set plan_order {}
  if {![file readable $path]} {
    record FAIL plan $path "cannot be read"
    return
  }
  set lines [read_csv_lines $path]
  if {![string match "#*" [lindex $lines 0]]} {
    record FAIL plan $path "line 1 is not a # comment"
  }
  if {[lindex $lines 1] ne "instance,master,class,island,clock"} {
    record FAIL plan $path "line 2 is not the header instance,master,class,island,clock"
    return
  }
  set number 2
  foreach line [lrange $lines 2 end] {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != 5} {
      record FAIL plan "line $number" "unparsed: $line"
      continue
    }
    lassign $fields name master class island clock
    set parsed [spare_name $name]
    if {![llength $parsed] || $master eq "" || ![string is digit -strict $island] || \
          [lindex $parsed 0] != [scan $island %d] || [lindex $parsed 1] ne $class || \
          ($class eq "flop" && $clock ni $::clock_ports) || ($class ne "flop" && $clock ne "")} {
      record FAIL plan "line $number" "unparsed: $line"
      continue
    }
    if {[dict exists $plan $name]} {
      record FAIL plan "line $number" "$name planned twice"
      continue
    }
    dict set plan $name [list $master $class [scan $island %d] $clock]
    lappend plan_order $name
  }
  if {![dict size $plan]} {
    record FAIL plan $path "no spares"
  }
}

# Chains: instance -> "chain C position P"
proc read_chains {path} {
  global chain_members
  set chain_members [dict create]
  if {![file readable $path]} {
    record FAIL chains $path "cannot be read"
    return
  }
  set lines [read_csv_lines $path]
  if {[lindex $lines 0] ne "chain,position,instance,domain"} {
    record FAIL chains $path "line 1 is not the header chain,position,instance,domain"
    return
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    lassign $fields chain position name domain
    if {[llength $fields] != 4 || ![string is digit -strict $chain] || ![string is digit -strict $position] || \
          $name eq "" || $domain ni $::clock_ports} {
      record FAIL chains "line $number" "unparsed: $line"
      continue
    }
    dict set chain_members $name "chain $chain position $position"
  }
  if {![dict size $chain_members]} {
    record FAIL chains $path "no chain stages"
  }
}

# Presence, master, dont_touch and placement of every spare
proc check_instances {} {
  global plan plan_order spares
  set block [hoc_block]
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set spares [$inst getName] $inst
    }
  }
  foreach name $plan_order {
    lassign [dict get $plan $name] master class island
    if {![dict exists $spares $name]} {
      record FAIL missing $name "planned $master of island $island, not in the layout"
      continue
    }
    set inst [dict get $spares $name]
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      record FAIL resized $name "$actual, planned $master"
    }
    if {$class ne "flop" && ![$inst isDoNotTouch]} {
      record FAIL dont_touch $name "dont_touch is not set"
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      record FAIL placement $name "not placed"
    }
  }
  foreach name [lsort [dict keys $spares]] {
    if {![dict exists $plan $name]} {
      record FAIL unplanned $name "[[[dict get $spares $name] getMaster] getName] is not in the plan"
    }
  }
}

# Inputs tied to the island's tie-low net, outputs open, tie cells on their own nets
proc check_pins {} {
  global plan plan_order spares
  foreach name $plan_order {
    if {![dict exists $spares $name]} continue
    set inst [dict get $spares $name]
    lassign [dict get $plan $name] master class island
    set prefix [island_prefix $island]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$class eq "flop" && $pin eq "CLK"} continue
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          record FAIL tie_input $name "$pin is unconnected"
        } elseif {[$net getName] ne "${prefix}_lo"} {
          record FAIL tie_input $name "$pin is on [$net getName], not ${prefix}_lo"
        } elseif {[net_drivers $net] ne [list ${prefix}_tielo/L]} {
          set drivers [net_drivers $net]
          record FAIL tie_input $name "$pin is on ${prefix}_lo, driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$class in {tielo tiehi}} {
          set tie_net ${prefix}_[expr {$class eq "tielo" ? "lo" : "hi"}]
          if {$net eq "NULL" || [$net getName] ne $tie_net} {
            record FAIL tie_output $name "$pin is on [expr {$net eq {NULL} ? {no net} : [$net getName]}], not $tie_net"
          }
          continue
        }
        if {$net eq "NULL"} continue
        set others {}
        foreach other [$net getITerms] {
          if {$other ne $iterm} {
            lappend others [$other getName]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend others "port [$bterm getName]"
        }
        if {[llength $others]} {
          record FAIL output $name "$pin drives [$net getName] with [llength $others] more pins: [join [lrange $others 0 2] {, }]"
        }
      }
    }
  }
}

# Tie nets: driven by their tie cell only, loaded by their island's spare inputs only
proc check_tie_nets {islands} {
  global plan
  set block [hoc_block]
  foreach island $islands {
    set prefix [island_prefix $island]
    foreach {suffix cell pin} {lo tielo L hi tiehi H} {
      set net [$block findNet ${prefix}_$suffix]
      if {$net eq "NULL"} {
        record FAIL tie_net ${prefix}_$suffix "not in the layout"
        continue
      }
      foreach bterm [$net getBTerms] {
        record FAIL tie_load ${prefix}_$suffix "reaches port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        set inst_pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          if {$name ne "${prefix}_$cell" || $inst_pin ne $pin} {
            record FAIL tie_load $name "$inst_pin drives ${prefix}_$suffix"
          }
          continue
        }
        if {![$iterm isInputSignal]} continue
        set own [expr {[dict exists $plan $name] && [lindex [dict get $plan $name] 2] == $island}]
        if {!$own || ([lindex [dict get $plan $name] 1] eq "flop" && $inst_pin eq "CLK")} {
          record FAIL tie_load $name "$inst_pin is a load of ${prefix}_$suffix"
        }
      }
    }
  }
}

# Each spare flop's clock, from its CLK net back through the tree's buffers and inverters to the
# planned port. Returns, for each island, the leaf drivers met.
proc check_clocks {} {
  global plan plan_order spares
  set leaves [dict create]
  foreach name $plan_order {
    lassign [dict get $plan $name] master class island clock
    if {$class ne "flop" || ![dict exists $spares $name]} continue
    set iterm [[dict get $spares $name] findITerm CLK]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      record FAIL clock $name "CLK is unconnected"
      continue
    }
    if {[llength [$net getBTerms]]} {
      record FAIL clock $name "CLK is on the port net [$net getName], not on a tree buffer"
      continue
    }
    set leaf ""
    set port ""
    set problem ""
    set inversions 0
    set levels 0
    while {$problem eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {[llength $ports]} {
        set port [lindex $ports 0]
        break
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
      if {[llength $drivers] != 1} {
        set problem "[$net getName] has [llength $drivers] drivers"
        break
      }
      set driver [[lindex $drivers 0] getInst]
      set driver_master [[$driver getMaster] getName]
      if {$leaf eq ""} {
        set leaf [$driver getName]
      }
      if {[regexp {^(BUF|HB[0-9])} $driver_master]} {
        set kind buffer
      } elseif {[regexp {^(INV|CKINV)} $driver_master]} {
        set kind inverter
        incr inversions
      } else {
        set problem "[$net getName] is driven by [$driver getName] ($driver_master), not a buffer or inverter"
        break
      }
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        set problem "the $kind [$driver getName] has no single connected input"
        break
      }
      set net [[lindex $inputs 0] getNet]
      if {[incr levels] > 100} {
        set problem "no port within 100 levels of [$iterm getName]"
      }
    }
    if {$problem ne ""} {
      record FAIL clock $name $problem
    } elseif {$port ne $clock} {
      record FAIL clock $name "CLK comes from port $port, planned $clock"
    } elseif {$inversions % 2} {
      record FAIL clock $name "CLK is $port inverted, through $inversions inverters"
    } else {
      dict lappend leaves $island "$leaf, $levels tree cells from the port"
    }
  }
  return $leaves
}

proc check_chains {} {
  global chain_members
  # The chain list holds names without the netlist's escapes.
  set layout_names [dict create]
  foreach inst [[hoc_block] getInsts] {
    dict set layout_names [string map {\\ {}} [$inst getName]] 1
  }
  set absent {}
  dict for {name place} $chain_members {
    if {[string match spare_* $name]} {
      record FAIL scan_chain $name "on $place"
    } elseif {![dict exists $layout_names $name]} {
      lappend absent $name
    }
  }
  # A chain list from another build would pass any spare flop.
  if {[llength $absent]} {
    record FAIL chains [lindex $absent 0] "[llength $absent] chain stages are not in the layout"
  }
}

# Channels in um: x1 y1 x2 y2
proc sram_channels {} {
  global channel_width
  set block [hoc_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [hoc_um [$box xMin]] [hoc_um [$box yMin]] [hoc_um [$box xMax]] [hoc_um [$box yMax]]]
    }
  }
  set core [$block getCoreArea]
  lassign [list [hoc_um [$core xMin]] [hoc_um [$core yMin]] [hoc_um [$core xMax]] [hoc_um [$core yMax]]] cx1 cy1 cx2 cy2
  set channels {}
  foreach a $macros {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $macros {
      lassign $b bx1 by1 bx2 by2
      if {$bx1 >= $ax2 && $bx1 - $ax2 < $channel_width && min($ay2, $by2) > max($ay1, $by1)} {
        lappend channels [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
      }
      if {$by1 >= $ay2 && $by1 - $ay2 < $channel_width && min($ax2, $bx2) > max($ax1, $bx1)} {
        lappend channels [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
      }
    }
    if {$ax1 > $cx1 && $ax1 - $cx1 < $channel_width} { lappend channels [list $cx1 $ay1 $ax1 $ay2] }
    if {$ay1 > $cy1 && $ay1 - $cy1 < $channel_width} { lappend channels [list $ax1 $cy1 $ax2 $ay1] }
    if {$ax2 < $cx2 && $cx2 - $ax2 < $channel_width} { lappend channels [list $ax2 $ay1 $cx2 $ay2] }
    if {$ay2 < $cy2 && $cy2 - $ay2 < $channel_width} { lappend channels [list $ax1 $ay2 $ax2 $cy2] }
  }
  return $channels
}

# Largest distance from a cell to the nearest spare of one class: {all_distance all_cell
# outside_distance outside_cell}. Cells are taken by buckets, and for each bucket only the spares
# that can be nearest to some point of it are tried.
proc farthest_cell {points buckets} {
  global bucket_size
  set all_distance -1.0
  set all_cell ""
  set outside_distance -1.0
  set outside_cell ""
  dict for {key cells} $buckets {
    lassign [split $key ,] i j
    set x1 [expr {$i * $bucket_size}]
    set y1 [expr {$j * $bucket_size}]
    set x2 [expr {$x1 + $bucket_size}]
    set y2 [expr {$y1 + $bucket_size}]
    set bound 1e9
    foreach point $points {
      lassign $point sx sy
      set far [expr {hypot(max(abs($sx - $x1), abs($sx - $x2)), max(abs($sy - $y1), abs($sy - $y2)))}]
      if {$far < $bound} {
        set bound $far
      }
    }
    set candidates {}
    foreach point $points {
      lassign $point sx sy
      if {hypot(max($x1 - $sx, 0.0, $sx - $x2), max($y1 - $sy, 0.0, $sy - $y2)) <= $bound} {
        lappend candidates $point
      }
    }
    foreach cell $cells {
      lassign $cell x y name outside
      set nearest 1e9
      foreach point $candidates {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $all_distance} {
        set all_distance $nearest
        set all_cell $cell
      }
      if {$outside && $nearest > $outside_distance} {
        set outside_distance $nearest
        set outside_cell $cell
      }
    }
  }
  return [list $all_distance $all_cell $outside_distance $outside_cell]
}

proc cell_text {cell} {
  lassign $cell x y name
  return [format "%s (%.1f, %.1f)" $name $x $y]
}

proc write_report {} {
  global results failures report_file
  set handle [open $report_file w]
  puts $handle "# Spare check of $::env(HOC_INPUT) against the plan $::env(HOC_SPARE_PLAN)"
  foreach line $results {
    puts $handle $line
    puts $line
  }
  set verdict [expr {$failures ? "SPARES FAIL ($failures)" : "SPARES PASS"}]
  puts $handle $verdict
  puts $verdict
  close $handle
}

set crashed [catch {
  foreach name {HOC_INPUT HOC_SPARE_PLAN HOC_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      record FAIL input $name "not set"
      set ::env($name) ""
    }
  }
  read_plan $::env(HOC_SPARE_PLAN)
  read_chains $::env(HOC_CHAINS)
  if {![file readable $::env(HOC_INPUT)]} {
    error "no database $::env(HOC_INPUT)"
  }
  read_db $::env(HOC_INPUT)

  # Deliberate faults, for the check's own failing run. The file runs in a scope of its own, so
  # that its variables cannot reach the check's.
  if {[info exists ::env(HOC_BREAK)] && $::env(HOC_BREAK) ne ""} {
    record INFO break $::env(HOC_BREAK) "sourced after reading the database"
    apply {{path} {source $path}} $::env(HOC_BREAK)
  }

  # islands of the plan and of the layout
  set islands {}
  dict for {name entry} $plan {
    lappend islands [lindex $entry 2]
  }
  foreach inst [[hoc_block] getInsts] {
    set parsed [spare_name [$inst getName]]
    if {[llength $parsed]} {
      lappend islands [lindex $parsed 0]
    }
  }
  set islands [lsort -integer -unique $islands]

  check_instances
  check_pins
  check_tie_nets $islands
  set leaves [check_clocks]
  check_chains

  # classes and mix of each island, from the layout
  set island_cells [dict create]
  dict for {name inst} $spares {
    set parsed [spare_name $name]
    if {[llength $parsed]} {
      dict lappend island_cells [lindex $parsed 0] [list [lindex $parsed 1] $inst]
    }
  }
  foreach island $islands {
    set prefix [island_prefix $island]
    set counts [dict create]
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    set cells [expr {[dict exists $island_cells $island] ? [dict get $island_cells $island] : {}}]
    foreach entry $cells {
      lassign $entry class inst
      dict incr counts $class
      set area [expr {$area + [master_area [$inst getMaster]]}]
      lassign [center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set mix {}
    foreach class $classes {
      if {[dict exists $counts $class]} {
        lappend mix "$class [dict get $counts $class]"
      } else {
        record FAIL island_class $prefix "no $class in the layout"
      }
    }
    set domains {}
    dict for {name entry} $plan {
      if {[lindex $entry 2] == $island && [lindex $entry 1] eq "flop"} {
        lappend domains [lindex $entry 3]
      }
    }
    set domains [lsort -unique $domains]
    set domain [expr {[llength $domains] ? [join $domains /] : "no clock"}]
    if {![llength $cells]} {
      record INFO island $prefix "$domain, no cells in the layout"
      continue
    }
    set tree [expr {[dict exists $leaves $island] ? "clock from [lindex [dict get $leaves $island] 0]" : "no flop clock traced"}]
    record INFO island $prefix [format "%s at (%.1f, %.1f), %d cells, %.2f um2: %s; %s" $domain \
                                  [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] [llength $cells] \
                                  $area [join $mix {, }] $tree]
  }

  # spare area against the block's standard cells, taps, fill and decaps left out
  set spare_area 0.0
  set spare_count 0
  set cell_area 0.0
  set cell_count 0
  set physical 0
  set logic {}
  set master_kind [dict create]
  foreach inst [[hoc_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $master_kind $master_name]} {
      dict set master_kind $master_name [expr {[$master isBlock] ? "macro" : ([is_physical $master] ? "physical" : "cell")}]
    }
    switch [dict get $master_kind $master_name] {
      macro continue
      physical {
        incr physical
        continue
      }
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    } else {
      lappend logic [list {*}[center $inst] [$inst getName]]
    }
  }
  if {!$cell_count} {
    error "no standard cells in the layout"
  }
  record INFO area total [format "%d spare cells in %d islands, %.2f um2, %.2f%% of the %.2f um2 of %d standard cells (spares included; %d tap, fill and decap cells left out)" \
                            $spare_count [llength $islands] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $cell_count $physical]

  # distances, from every other standard cell
  set channels [sram_channels]
  foreach box $channels {
    record INFO channel [format "(%.1f,%.1f)" {*}[lrange $box 0 1]] [format "to (%.1f, %.1f), cells in it are judged apart" {*}[lrange $box 2 3]]
  }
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
    dict for {name inst} $spares {
      set parsed [spare_name $name]
      if {[llength $parsed] && [lindex $parsed 1] eq $class && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
        lappend points [center $inst]
      }
    }
    if {![llength $points]} {
      record FAIL distance $class "no placed spare of the class"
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
  record FAIL script check_spares "stopped: $message"
}
write_report
if {$failures} {
  exit 1
}
