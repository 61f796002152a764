# Clock slew repair and insertion trim of the routed jialing_hoc at the typical corner, on the
# parasitics of its wires
#
# Sign-off holds every register clock pin to 60 ps at TT, which no earlier stage times, since they load
# the slow and fast corners. In run P26 one RTL clock gate of the graphics queue (ICGx4, 23 registers)
# gave 65.9 ps. Each clock cell whose net has a register clock pin over the margin takes the next
# stronger master of its family and flavour, until the pins meet it. Only the resized cells may move
# in legalization, and only their nets are routed again.
source $::env(HOC_ROOT)/flow/scripts/common.tcl
source $::env(HOC_ROOT)/flow/scripts/eco_common.tcl
source $::env(HOC_ROOT)/flow/scripts/eco_route.tcl

set slew_margin 57.0
set ladders {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

# The typical corner alone, so that each pin's slew is the one that sign-off judges. The parasitics
# come before the constraints, as sign-off reads them.
set hoc_corners {typical}
hoc_load
set block [hoc_block]
set db [ord::get_db]
set output_base [file rootname $::env(HOC_OUTPUT)]
read_spef $::env(HOC_SPEF)
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
read_spef $::env(HOC_SPEF)
# Worst setup and hold at TT, the one corner loaded
proc hoc_typical_slacks {when} {
  puts "$when, at TT:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
hoc_typical_slacks "before repair, extracted"

# Drivers of register clock pins over the margin at TT, as driver pin -> worst slew
proc hoc_slow_clock_drivers {} {
  global slew_margin
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_margin} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      error "no driver for [get_full_name $pin]"
    }
    set name [get_full_name $driver]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
  return $drivers
}

proc hoc_stronger {master_name} {
  global ladders
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
    return ""
  }
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$flavour
    }
  }
  return ""
}

set snapshot [hoc_snapshot]
global_route -start_incremental
set resized {}
for {set round 1} {$round <= 4} {incr round} {
  set drivers [hoc_slow_clock_drivers]
  if {![dict size $drivers]} break
  set count 0
  dict for {name slew} $drivers {
    # The database escapes brackets in names and the timer does not, so the cell is matched by object.
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    set old [[$inst getMaster] getName]
    set new [hoc_stronger $old]
    if {$new eq ""} {
      puts [format "round %d: %s (%s) drives %.1f ps and has no stronger master" $round $name $old $slew]
      continue
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $new]
    $inst setDoNotTouch $keep
    dict set resized [$inst getName] $new
    puts [format "round %d: %s %.1f ps, %s to %s" $round $name $slew $old $new]
    incr count
  }
  if {!$count} break
}
set left [hoc_slow_clock_drivers]
puts "clock_slew: [dict size $resized] clock cells resized, [dict size $left] drivers still over $slew_margin ps"
hoc_typical_slacks "after resizing"

# core_clk insertion held to release 1.2's
# The SoC's top level balances its clocks to the block's mean insertion, which was 258.4 ps at TT in
# release 1.2 (342.1 ps at SS, run P23). The tree stage holds it by its placement estimate, which
# routing moved by -3.2 ps at SS in run P26, by +0.8 ps in run P27 and by +10.9 ps at TT in run P28.
# Here, on the routed wires, the buffers that every core_clk register shares change flavour one step
# at a time while that brings the mean at TT nearer 258.4 ps: LVT to SLVT from the port for an earlier
# mean, SLVT to LVT from the hub for a later one. A step is one trunk buffer, and after the trunk the
# buffers on the hub net together, which head the register tree and its delayed branch, so that both
# branches move alike. A flavour keeps the cell's footprint and pins, so the cells stay where they are;
# the incremental global route takes up the wires of their nets, which are routed again below.
set target_mean 258.4
proc hoc_core_mean {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock==1"] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set trunk {}
for {set step 0} {[$block findInst core_clk_trunk_$step] ne "NULL"} {incr step} {
  lappend trunk [$block findInst core_clk_trunk_$step]
}
if {![llength $trunk]} {
  error "no core_clk trunk buffers"
}
set hub_net [[[lindex $trunk end] findITerm Y] getNet]
if {$hub_net eq "NULL" || [$hub_net getName] ne "core_clk_hub"} {
  error "the last core_clk trunk buffer does not drive core_clk_hub"
}
set hub_buffers {}
foreach iterm [$hub_net getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
    lappend hub_buffers $inst
  }
}
if {![llength $hub_buffers]} {
  error "no buffer on core_clk_hub"
}
set steps {}
foreach inst $trunk {
  lappend steps [list $inst]
}
lappend steps $hub_buffers
set mean [hoc_core_mean]
puts [format "clock_slew: core_clk mean arrival %.1f ps at TT against %.1f ps" $mean $target_mean]
set trimmed {}
while 1 {
  if {$mean > $target_mean} {
    set from L
    set to SL
    set order $steps
  } else {
    set from SL
    set to L
    set order [lreverse $steps]
  }
  set group {}
  foreach candidate $order {
    set ready 1
    foreach inst $candidate {
      if {[dict exists $resized [$inst getName]] || [dict exists $trimmed [$inst getName]]
          || ![string match *_ASAP7_75t_$from [[$inst getMaster] getName]]} {
        set ready 0
      }
    }
    if {$ready} {
      set group $candidate
      break
    }
  }
  if {![llength $group]} {
    puts "clock_slew: no trunk or hub buffer left in [dict get {L LVT SL SLVT} $from]"
    break
  }
  set names {}
  set swaps {}
  foreach inst $group {
    set old [[$inst getMaster] getName]
    regsub "_75t_$from\$" $old "_75t_$to" new
    $inst swapMaster [$db findMaster $new]
    lappend names [$inst getName]
    lappend swaps [list $inst $old $new]
  }
  set swapped [hoc_core_mean]
  if {abs($swapped - $target_mean) >= abs($mean - $target_mean)} {
    foreach swap $swaps {
      lassign $swap inst old new
      $inst swapMaster [$db findMaster $old]
    }
    puts [format "clock_slew: %s left %s: %s would give %.1f ps" [join $names ", "] $old $new $swapped]
    break
  }
  puts [format "clock_slew: %s %s to %s, mean arrival %.1f ps at TT" [join $names ", "] $old $new $swapped]
  set mean $swapped
  foreach swap $swaps {
    lassign $swap inst old new
    dict set trimmed [$inst getName] $new
  }
}
# The snapshot takes the new flavours, so that the swapped cells count as untouched.
lassign $snapshot snapshot_cells snapshot_nets
dict for {name master} $trimmed {
  set state [dict get $snapshot_cells $name]
  dict set snapshot_cells $name [list [lindex $state 0] $master]
}
set snapshot [list $snapshot_cells $snapshot_nets]
if {[dict size $trimmed]} {
  hoc_typical_slacks "after the insertion trim"
}

# Only the resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $resized [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
hoc_global_connect
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [hoc_touched $snapshot [hoc_snapshot]] touched_cells dirty
puts "clock_slew: $touched_cells cells resized or moved, [llength $dirty] nets to route"

global_route -end_incremental
# The incremental global route takes up the wires of the nets on cells whose master changed, the
# trimmed ones too; those nets are routed again with the rest.
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL" && [$net getName] ni $dirty} {
    lappend dirty [$net getName]
  }
}
foreach name [hoc_reroute_nets] {
  if {$name ni $dirty} {
    lappend dirty $name
  }
}
foreach name $dirty {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
hoc_check_supplies

set drc_report $output_base.drc.rpt
file delete -force $drc_report
if {[llength $dirty]} {
  hoc_detailed_route clock_slew $drc_report $output_base
}
hoc_route_result clock_slew $drc_report
if {[dict size $left]} {
  error "clock drivers still over $slew_margin ps at TT: [dict keys $left]"
}
