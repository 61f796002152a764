# Threshold-voltage recovery on the routed jialing_hoc, after the Vt ECO and on the same parasitics
#
# The flavours differ only in their implant layers, so a swap changes no wire. Cells on clock nets
# keep their flavour, so that no clock arrival moves, except the registers: a slower one loads its
# leaf a little less, which moved the mean arrival by 0.24 ps at SS on the release 1.1 layout.
# Spares keep theirs.
source $::env(HOC_ROOT)/flow/scripts/common.tcl
set start_time [clock seconds]

# The setup margin at SS is that of eco_vt, so that this stage never takes back what eco_vt bought,
# and no wire changes here to move the parasitics under it. Hold keeps 12 ps at every corner, the
# ECO's own repair margin, and an endpoint that starts below that may lose nothing.
set setup_margin 10.0
set hold_floor 12.0
set tolerance 0.01

# The parasitics come before the constraints, so that each port budget's reference register is
# chosen on the extracted tree, as sign-off and the views choose it. On the bare tree, as the earlier
# stages choose, one recovered layout got a reference 10.3 ps after the mean at SS, which moved every
# port path by that much against sign-off. The parasitics are read again after the constraints for
# the output loads.
set hoc_corners {slow typical fast}
hoc_load
set block [hoc_block]
set db [ord::get_db]
hoc_read_parasitics $::env(HOC_SPEF)
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
hoc_read_parasitics $::env(HOC_SPEF)

proc hoc_slower {name} {
  if {[regsub {_75t_SL$} $name {_75t_L} slower] || [regsub {_75t_L$} $name {_75t_R} slower]} {
    return $slower
  }
  return ""
}

proc hoc_flavour {name} {
  if {[regexp {_75t_(SL|L|R)$} $name -> suffix]} {
    return [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  return ""
}

# Size, site, and every pin's name, direction and shapes
proc hoc_footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort -index 0 $pins]]
}

set footprints [dict create]
proc hoc_same_footprint {old new} {
  global footprints
  foreach master [list $old $new] {
    if {![dict exists $footprints [$master getName]]} {
      dict set footprints [$master getName] [hoc_footprint $master]
    }
  }
  return [expr {[dict get $footprints [$old getName]] eq [dict get $footprints [$new getName]]}]
}

# Every swap is asserted to keep the footprint and the cell's box.
proc hoc_swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set old [$inst getMaster]
  if {$master eq "NULL" || ![hoc_same_footprint $old $master]} {
    error "[$inst getName]: [$old getName] and $master_name differ in footprint"
  }
  set box [$inst getBBox]
  set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
  if {![$inst swapMaster $master]} {
    error "[$inst getName]: swapMaster to $master_name failed"
  }
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]] ne $before
      || [[$inst getMaster] getName] ne $master_name} {
    error "[$inst getName]: the swap to $master_name moved the cell"
  }
}

proc hoc_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Hold repair names its buffers hold<n>.
proc hoc_kind {inst register} {
  if {$register} {
    return register
  }
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return [expr {[regexp {(^|/)hold[0-9]+$} [$inst getName]] ? "hold" : "buffer"}]
  }
  return logic
}

# Leakage at TT from report_power's leakage column: total, standard cells, SRAMs
proc hoc_leakage {} {
  # design_power gives internal, switching, leakage and total for the design, then for the
  # sequential, combinational, clock, macro and pad groups
  set power [sta::design_power [sta::find_scene typical]]
  if {[llength $power] != 24} {
    error "design_power gave [llength $power] figures, not 24"
  }
  set total [lindex $power 2]
  set macro [lindex $power 18]
  return [list [expr {$total * 1e3}] [expr {($total - $macro) * 1e3}] [expr {$macro * 1e3}]]
}

proc hoc_report_leakage {when} {
  puts [format "%s: leakage at TT (report_power) %.4f mW, standard cells %.4f mW, SRAMs %.4f mW" \
          $when {*}[hoc_leakage]]
}

proc hoc_flavour_mix {when} {
  set count [dict create SLVT 0 LVT 0 RVT 0]
  set total 0
  foreach inst [[hoc_block] getInsts] {
    set flavour [hoc_flavour [[$inst getMaster] getName]]
    if {$flavour eq ""} continue
    dict incr count $flavour
    incr total
  }
  puts [format "%s: %d standard cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $when $total \
          {*}[lmap flavour {SLVT LVT RVT} {expr {100.0 * [dict get $count $flavour] / $total}}]]
}

# Each clock's mean late arrival at its registers, at the slowest corner loaded. Only the registers'
# clock pins can move it here.
proc hoc_report_arrival {when} {
  foreach clock {core_clk fabric_clk} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    puts [format "%s: %s mean arrival %.2f ps at %d registers" $when $clock \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
}

# Slew and capacitance violators as {check pin} -> slack. Every line of the report is accounted for.
proc hoc_limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set violators [dict create]
  set check ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "max slew" || $line eq "max capacitance"} {
      set check [lindex $line 1]
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin slack]} {
      if {$check eq ""} {
        error "limit violator outside a section: $line"
      }
      dict set violators "$check $pin" $slack
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed limit report line: $line"
    }
  }
  return $violators
}

proc hoc_report_limits {when} {
  set violators [hoc_limit_violators]
  set slews [llength [dict keys $violators "slew *"]]
  set caps [llength [dict keys $violators "capacitance *"]]
  puts "$when: $slews max slew and $caps max capacitance violations (report_check_types)"
  report_check_types -max_slew -max_capacitance -violators
  return $violators
}

# Worst slack per endpoint under a limit, as endpoint -> {slack path}
proc hoc_endpoints {side scene slack_max} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max $slack_max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 0]} {
      dict set ends $end [list $slack $path]
    }
  }
  return $ends
}

proc hoc_floors {side scenes margin} {
  set floors [dict create]
  foreach scene $scenes {
    dict for {end entry} [hoc_endpoints $side $scene $margin] {
      dict set floors $scene,$end [lindex $entry 0]
    }
  }
  return $floors
}

# The database escapes brackets in names and the timer does not, so cells are matched by object.
# A port gives no cell, since get_cells on it finds the cells on its net.
proc hoc_pin_cell {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  set inst [sta::sta_to_db_inst $cell]
  return [expr {$inst eq "NULL" || $inst eq "" ? "" : [$inst getName]}]
}

# Paths below their floor (the margin, or the endpoint's slack at the start if lower), each read
# at once into a record, since a swap or a new case analysis frees the timer's paths: the shortfall,
# the end names, the cells on the path with their delay, the registers at its ends, its cells and
# nets as database objects, and the pins whose fan-in can move it.
# An endpoint may lose up to drift ps below the margin, while it keeps the sign-off requirement (0 for
# setup, 10 ps for hold), or below its start where that is lower. An endpoint that starts under the
# requirement is a miss of an earlier stage, and the final check still reports it. Slower registers load their leaf nets a little less, so
# a port register's clock, and the port budgets' reference register, move by a few tenths of a ps
# with no swap on the path itself.
set drift 0.5
proc hoc_misses {side scenes margin floors} {
  global tolerance drift
  set requirement [expr {$side eq "max" ? 0.0 : 10.0}]
  set misses {}
  foreach scene $scenes {
    dict for {end entry} [hoc_endpoints $side $scene $margin] {
      lassign $entry slack path
      set floor [expr {$margin - $drift >= $requirement ? $margin - $drift : $margin}]
      if {[dict exists $floors $scene,$end]} {
        set start [dict get $floors $scene,$end]
        set floor [expr {min($floor, $start - $drift)}]
      }
      if {$slack < $floor - $tolerance} {
        lappend misses [hoc_path_record $path [expr {$floor - $slack}]]
      }
    }
  }
  return $misses
}

proc hoc_path_record {path deficit} {
  global block
  set cells {}
  set previous_name ""
  set previous_arrival 0.0
  set insts [dict create]
  set nets [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [hoc_pin_cell $pin]
    if {$name ne ""} {
      dict set insts $name 1
      if {$name eq $previous_name} {
        lappend cells $name [expr {$arrival - $previous_arrival}]
      }
    }
    set previous_name $name
    set previous_arrival $arrival
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && $db_net ne ""} {
        dict set nets $db_net 1
      }
    }
  }
  set ends {}
  set sinks [list [get_property $path endpoint]]
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [hoc_pin_cell $point]
    if {$name eq ""} continue
    dict set insts $name 1
    lappend ends $name
    foreach pin [get_pins -of_objects [get_cells -of_objects $point]] {
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      }
    }
  }
  return [dict create deficit $deficit start [get_full_name [get_property $path startpoint]] \
            end [get_full_name [get_property $path endpoint]] cells $cells ends $ends \
            insts [lmap name [dict keys $insts] {$block findInst $name}] nets [dict keys $nets] sinks $sinks]
}

# Cells whose swap can reach a path from the side: the other loads of its nets, whose smaller
# input pins speed up its drivers, the cells up to two levels before its side inputs, whose slower
# slews the timer carries onto the path, and the registers on its registers' clock nets, whose clock
# pins moved those nets' arrival.
proc hoc_side_swaps {insts nets} {
  set names [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  set level $insts
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach inst $level {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
          foreach load [$net getITerms] {
            dict set names [[$load getInst] getName] 1
          }
          continue
        }
        if {![$iterm isInputSignal]} continue
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            dict set names [[$source getInst] getName] 1
            lappend next [$source getInst]
          }
        }
      }
    }
    set level $next
  }
  return [dict keys $names]
}

# Last resort for a miss: every cell in the fan-in of its endpoint and of its registers' clock pins,
# and every load of the nets that this fan-in drives
proc hoc_cone_swaps {sinks} {
  set names [dict create]
  foreach cell [get_fanin -to $sinks -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach load [$net getITerms] {
        dict set names [[$load getInst] getName] 1
      }
    }
    dict set names [$inst getName] 1
  }
  return [dict keys $names]
}

proc hoc_swapped {names} {
  global round_masters
  return [lmap name [lsort -unique $names] {
    if {![dict exists $round_masters $name]} continue
    set name
  }]
}

proc hoc_undo {name} {
  global round_masters blocked block
  hoc_swap [$block findInst $name] [dict get $round_masters $name]
  dict unset round_masters $name
  dict set blocked $name 1
}

# A slower flavour adds about a third of a cell's delay, so on a setup miss the path's cells with
# the largest delay are undone first, until about the missing slack is won back. A hold miss undoes
# every swap on or beside its path. The worst misses go first, and a miss whose path lost a swap in
# the same pass waits for the next, to avoid undoing more than needed.
set swap_delay_share 0.35

proc hoc_by_deficit {a b} {
  return [expr {[dict get $a deficit] < [dict get $b deficit] ? -1 : [dict get $a deficit] > [dict get $b deficit]}]
}

proc hoc_settle {check side scenes margin floors} {
  global round_masters swap_delay_share blocked
  set undone 0
  for {set pass 1} {$pass <= 100} {incr pass} {
    set misses [hoc_misses $side $scenes $margin $floors]
    if {![llength $misses]} {
      return $undone
    }
    set progress 0
    set pass_undone [dict create]
    foreach miss [lsort -decreasing -command hoc_by_deficit $misses] {
      set deficit [dict get $miss deficit]
      set ends [dict get $miss ends]
      set cells [dict create]
      set touched 0
      dict for {name delay} [dict get $miss cells] {
        if {[dict exists $round_masters $name]} {
          dict set cells $name $delay
        }
        if {[dict exists $pass_undone $name]} {
          set touched 1
        }
      }
      if {$touched} continue
      set names {}
      if {$side eq "max"} {
        set won 0.0
        foreach {name delay} [lsort -real -decreasing -stride 2 -index 1 $cells] {
          if {$won >= $deficit} break
          set won [expr {$won + $swap_delay_share * max($delay, 1.0)}]
          lappend names $name
        }
        if {$won < $deficit} {
          lappend names {*}$ends
        }
      } else {
        set names [concat [dict keys $cells] $ends]
      }
      if {![llength [hoc_swapped $names]] || $side eq "min"} {
        lappend names {*}[hoc_side_swaps [dict get $miss insts] [dict get $miss nets]]
      }
      if {![llength [hoc_swapped $names]]} {
        set names [hoc_cone_swaps [dict get $miss sinks]]
      }
      foreach name [hoc_swapped $names] {
        hoc_undo $name
        dict set pass_undone $name 1
        incr undone
        set progress 1
      }
    }
    if {!$progress} break
  }

  set misses [hoc_misses $side $scenes $margin $floors]
  if {[llength $misses]} {
    puts "$check: [llength $misses] paths stay below their floor with no swap of this round in their fan-in, the round is undone"
    foreach miss [lrange $misses 0 4] {
      puts [format "  %.3f ps short: %s to %s" [dict get $miss deficit] [dict get $miss start] [dict get $miss end]]
    }
    foreach name [dict keys $round_masters] {
      hoc_undo $name
      dict unset blocked $name
      incr undone
    }
  }
  return $undone
}

# A new slew or capacitance violator undoes the swapped driver of its net, or else the swapped
# drivers of that driver's inputs, whose slews it passes on.
proc hoc_settle_limits {baseline} {
  global round_masters block
  set undone 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set new {}
    foreach key [dict keys [hoc_limit_violators]] {
      if {![dict exists $baseline $key]} {
        lappend new [lindex $key 1]
      }
    }
    if {![llength $new]} {
      return $undone
    }
    foreach pin $new {
      set net NULL
      set sta_pin [sta::find_pin $pin]
      if {$sta_pin ne "NULL" && $sta_pin ne ""} {
        set iterm [sta::sta_to_db_pin $sta_pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
          set net [$iterm getNet]
        } elseif {[set bterm [$block findBTerm $pin]] ne "NULL"} {
          set net [$bterm getNet]
        }
      }
      if {$net eq "NULL"} {
        error "limit violator $pin not found in the database"
      }
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      set names [lmap driver $drivers {
        if {![dict exists $round_masters [$driver getName]]} continue
        $driver getName
      }]
      if {![llength $names]} {
        foreach driver $drivers {
          foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {![$iterm isInputSignal] || $input eq "NULL"} continue
            foreach source [$input getITerms] {
              if {[$source isOutputSignal] && [dict exists $round_masters [[$source getInst] getName]]} {
                lappend names [[$source getInst] getName]
              }
            }
          }
        }
      }
      foreach name [lsort -unique $names] {
        if {[dict exists $round_masters $name]} {
          hoc_undo $name
          incr undone
        }
      }
    }
  }
  set new [lmap key [dict keys [hoc_limit_violators]] {
    if {[dict exists $baseline $key]} continue
    set key
  }]
  if {[llength $new]} {
    puts "limits: [llength $new] new violators stay, the whole round is undone"
    foreach name [dict keys $round_masters] {
      hoc_undo $name
      dict unset blocked $name
      incr undone
    }
  }
  return $undone
}

# starting point, as eco_vt left it
puts "before recovery, extracted after the ECO"
hoc_corner_slacks
set limit_baseline [hoc_report_limits "before recovery"]
hoc_report_leakage "before recovery"
hoc_flavour_mix "before recovery"
hoc_report_arrival "before recovery"

# Floors of the endpoints that start below a margin, in func and with the scan enable free
set scenes $hoc_corners
set setup_floors [hoc_floors max slow $setup_margin]
set hold_floors [hoc_floors min $scenes $hold_floor]
unset_case_analysis [get_ports scan_en]
puts "with the scan enable free:"
hoc_corner_slacks
set free_hold_floors [hoc_floors min $scenes $hold_floor]
set_case_analysis 0 [get_ports scan_en]
puts "setup endpoints below $setup_margin ps at SS: [dict size $setup_floors]; hold endpoints below $hold_floor ps:\
      [dict size $hold_floors] in func, [dict size $free_hold_floors] with the scan enable free"

# masters and places at the start
set layout [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set layout [$inst getName] [list [[$inst getMaster] getName] \
                                     [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]]
}

# Cells on the ports' paths keep their flavour, registers at the ports included: the SoC's top level
# times the block by its Liberty views, whose port timing must not get later. The paths run forward
# from the data inputs and back from the outputs, through logic, to the first registers. The resets
# and the test inputs are constant in func.
proc hoc_port_cells {} {
  set block [hoc_block]
  set found [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      if {![regexp {^(core_rst_n|fabric_rst_n|scan_en|scan_mode|scan_in.*)$} [$bterm getName]]} {
        lappend forward $net
      }
    } else {
      lappend backward $net
    }
  }
  set seen [dict create]
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getId]]} continue
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      dict set found [$inst getName] 1
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen b[$net getId]]} continue
    dict set seen b[$net getId] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    dict set found [$inst getName] 1
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {CLOCK POWER GROUND}} {
        lappend backward [$input getNet]
      }
    }
  }
  return $found
}
set port_cells [hoc_port_cells]

# candidates
set candidates [dict create]
set skipped [dict create clock 0 spare 0 dont_touch 0 port 0]
set registers [dict create]
foreach sta_inst [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [hoc_slower [$master getName]] eq ""} continue
  if {[string match spare_* [$inst getName]]} {
    dict incr skipped spare
    continue
  }
  if {[dict exists $port_cells [$inst getName]]} {
    dict incr skipped port
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  set register 0
  if {[hoc_on_clock_net $inst]} {
    if {![$master isSequential] || [hoc_drives_clock $inst]} {
      dict incr skipped clock
      continue
    }
    set register 1
  }
  set pins {}
  foreach pin [get_pins -of_objects $sta_inst] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    lappend pins $pin
  }
  dict set candidates [$inst getName] [list $inst $pins]
  if {$register} {
    dict set registers [$inst getName] 1
  }
}
puts "candidates: [dict size $candidates] cells ([dict size $registers] registers); kept: [dict get $skipped clock]\
      on clock nets, [dict get $skipped spare] spares, [dict get $skipped dont_touch] other dont_touch,\
      [dict get $skipped port] on the ports' paths"

# A cell whose next flavour has no view or another footprint stays as it is.
set usable [dict create]
proc hoc_usable {name} {
  global usable db
  if {![dict exists $usable $name]} {
    set slower [hoc_slower $name]
    set master [$db findMaster $slower]
    dict set usable $name [expr {$slower ne "" && $master ne "NULL" && [llength [get_lib_cells -quiet */$slower]]
                                 && [hoc_same_footprint [$db findMaster $name] $master]}]
  }
  return [dict get $usable $name]
}

# Rounds by slack at SS: each round swaps every cell whose worst pin slack clears the margin by the
# round's step, then undoes what breaks setup, limits or hold. The last step repeats until nothing
# moves.
set original [dict create]
set blocked [dict create]
# ps above the margin
set steps {200 120 80 50 30 20 12 8 5}
set step_index 0
for {set round 1} {$round <= 40} {incr round} {
  set step [lindex $steps $step_index]
  set threshold [expr {$setup_margin + $step}]
  set round_masters [dict create]
  set moved [dict create SLVT 0 LVT 0 registers 0]
  dict for {name entry} $candidates {
    if {[dict exists $blocked $name]} continue
    lassign $entry inst pins
    set old [[$inst getMaster] getName]
    if {![hoc_usable $old]} continue
    set slack 1e30
    foreach pin $pins {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack < $threshold} continue
    if {![dict exists $original $name]} {
      dict set original $name $old
    }
    dict set round_masters $name $old
  }
  set tried [dict size $round_masters]
  if {!$tried} {
    puts [format "round %d, slack at SS at least %.0f ps: no cell left" $round $threshold]
    if {$step_index == [llength $steps] - 1} break
    incr step_index
    continue
  }
  dict for {name old} $round_masters {
    hoc_swap [lindex [dict get $candidates $name] 0] [hoc_slower $old]
  }
  set setup_undone [hoc_settle setup max slow $setup_margin $setup_floors]
  set limit_undone [hoc_settle_limits $limit_baseline]
  set hold_undone [hoc_settle "hold in func" min $scenes $hold_floor $hold_floors]
  unset_case_analysis [get_ports scan_en]
  set free_undone [hoc_settle "hold with the scan enable free" min $scenes $hold_floor $free_hold_floors]
  set_case_analysis 0 [get_ports scan_en]

  dict for {name old} $round_masters {
    dict incr moved [expr {[hoc_flavour $old] eq "SLVT" ? "SLVT" : "LVT"}]
    if {[dict exists $registers $name]} {
      dict incr moved registers
    }
  }
  puts [format "round %d, slack at SS at least %.0f ps: %d tried, %d to LVT, %d to RVT (%d registers);\
                undone %d for setup, %d for slew or capacitance, %d for hold in func, %d for hold with the scan enable free\
                (%.1f min)" \
          $round $threshold $tried [dict get $moved SLVT] [dict get $moved LVT] [dict get $moved registers] \
          $setup_undone $limit_undone $hold_undone $free_undone [expr {([clock seconds] - $start_time) / 60.0}]]
  if {![dict size $round_masters] && $step_index == [llength $steps] - 1} break
  if {$step_index < [llength $steps] - 1} {
    incr step_index
  }
}
if {$round > 40} {
  puts "recovery stopped after 40 rounds with cells still moving"
}

# outcome by kind and flavour
set table [dict create]
set changed 0
dict for {name old} $original {
  set inst [lindex [dict get $candidates $name] 0]
  set new [[$inst getMaster] getName]
  if {$new eq $old} continue
  incr changed
  dict incr table "[hoc_kind $inst [dict exists $registers $name]] [hoc_flavour $old] to [hoc_flavour $new]"
}
puts "vt_recover: $changed cells take a slower flavour"
foreach kind {logic buffer hold register} {
  puts [format "  %-9s SLVT to LVT %6d   SLVT to RVT %6d   LVT to RVT %6d" $kind \
          {*}[lmap change {"SLVT to LVT" "SLVT to RVT" "LVT to RVT"} {
            expr {[dict exists $table "$kind $change"] ? [dict get $table "$kind $change"] : 0}
          }]]
}

# Only candidates changed master, and no cell moved.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [dict get $layout $name] master place
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]] ne $place} {
    error "$name moved"
  }
  if {[[$inst getMaster] getName] ne $master && ![dict exists $original $name]} {
    error "$name changed master outside the candidates"
  }
}

puts "after recovery:"
hoc_corner_slacks
set limit_final [hoc_report_limits "after recovery"]
hoc_report_leakage "after recovery"
hoc_flavour_mix "after recovery"
hoc_report_arrival "after recovery"
set misses [concat [hoc_misses max slow $setup_margin $setup_floors] [hoc_misses min $scenes $hold_floor $hold_floors]]
unset_case_analysis [get_ports scan_en]
puts "with the scan enable free:"
hoc_corner_slacks
set misses [concat $misses [hoc_misses min $scenes $hold_floor $free_hold_floors]]
set_case_analysis 0 [get_ports scan_en]

# final check of the floors and limits
foreach miss $misses {
  puts [format "below its floor by %.2f ps: %s to %s" [dict get $miss deficit] [dict get $miss start] [dict get $miss end]]
}
set new_violators [lmap key [dict keys $limit_final] {
  if {[dict exists $limit_baseline $key]} continue
  set key
}]
if {[llength $misses] || [llength $new_violators]} {
  error "vt_recover: [llength $misses] paths below their floor, [llength $new_violators] new limit violators"
}
puts [format "vt_recover: run time %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]

hoc_write
