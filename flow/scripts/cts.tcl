# Clock trees of jialing_hoc and timing repair with propagated clocks
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load
set block [hoc_block]
set cells_before [llength [$block getInsts]]

# The platform's clock wire is 51 ohm/um. The router puts clock nets on M4 to M7, so we estimate
# them as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins
# They leave the clock until the register tree is built. On the port net, the tree builder would give
# them a macro tree of their own and clock them well ahead of their flops.
set core_port_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $core_port_net} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "SRAM [$inst getName] has no pin on core_clk"
  }
  lappend sram_pins $pin
}
foreach pin $sram_pins {
  $pin disconnect
}
puts "SRAM clock pins taken off core_clk: [llength $sram_pins]"

# Clock gates
# The RTL's gates are the weakest ICG, which gave 240 ps of slew into the trees below them. The
# stronger LVT gate has the same pins.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
  $inst swapMaster $gate_master
  incr gate_count
}
puts "clock gates resized to ICGx4_ASAP7_75t_L: $gate_count"

# core_clk trunk
# The trunk runs from the port on the west edge to the centre of the curve file's registers, the
# densest group in the hub at the notch's inner corner, with a buffer at least every 60 um. The tree
# builder puts its root buffers at the hub end.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_step 60.0
set sum_x 0.0
set sum_y 0.0
set hub_count 0
foreach inst [$block getInsts] {
  if {![string match u_curve_file/* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + [hoc_um $x]}]
  set sum_y [expr {$sum_y + [hoc_um $y]}]
  incr hub_count
}
if {!$hub_count} {
  error "no clocked cells under u_curve_file"
}
set hub_x [expr {$sum_x / $hub_count}]
set hub_y [expr {$sum_y / $hub_count}]

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set start_x [hoc_um [$core_box xMin]]
set start_y [hoc_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set trunk_length [expr {abs($hub_x - $start_x) + abs($hub_y - $start_y)}]
set trunk_steps [expr {int(ceil($trunk_length / $trunk_step))}]
puts [format "core_clk trunk: %.1f um from (%.1f, %.1f) to the hub at (%.1f, %.1f), %d buffers" \
        $trunk_length $start_x $start_y $hub_x $hub_y $trunk_steps]

set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_net $core_port_net
for {set step 0} {$step < $trunk_steps} {incr step} {
  set fraction [expr {double($step) / $trunk_steps}]
  set x [expr {$start_x + ($hub_x - $start_x) * $fraction}]
  set y [expr {$start_y + ($hub_y - $start_y) * $fraction}]
  set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_$step]
  $buffer setLocation [hoc_to_dbu $x] [hoc_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set name [expr {$step == $trunk_steps - 1 ? "core_clk_hub" : "core_clk_trunk_$step"}]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  set trunk_net $net
}

# The port's loads move to the trunk's end. The netlist is flat below its modules, so the pins only
# change nets.
foreach iterm [$core_port_net getITerms] {
  if {[[$iterm getInst] getName] eq "core_clk_trunk_0"} continue
  $iterm disconnect
  $iterm connect $trunk_net
}
set hub_net [$block findNet core_clk_hub]

# trees
# Non-default rules are left off the tree, since timing repair after the tree can stop with ODB-0445
# where they are set.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 -macro_clustering_size 8 \
  -macro_clustering_max_diameter 40 -apply_ndr none -repair_clock_nets

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own, fed from the net that feeds one of the register tree's leaf
# buffers, so that it is clocked with that leaf's flops. Its 25 fF pin hung on the leaf itself would
# slow the flops there. Of the leaves nearest to the SRAM's pin we take the one whose arrival is
# nearest to the registers' mean.
proc hoc_is_buffer {master} {
  global hoc_buffer_kind
  set name [$master getName]
  if {![info exists hoc_buffer_kind($name)]} {
    set cell [get_lib_cells -quiet */$name]
    set hoc_buffer_kind($name) [expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}]
  }
  return $hoc_buffer_kind($name)
}

proc hoc_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set leaves {}
set pending [list $hub_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr registers
    } elseif {[hoc_is_buffer $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  if {$registers && $net ne $hub_net} {
    lappend leaves $net
  }
}
puts "register tree leaves of core_clk: [llength $leaves]"

set core_registers [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock==1"]
set core_mean [hoc_mean_arrival $core_registers]
set sram_cell BUFx12f_ASAP7_75t_L
set sram_candidates 8
foreach pin $sram_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearby {}
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $nearby] 0 [expr {$sram_candidates - 1}]] {
    lassign $candidate distance net
    set leaf_buffer [[$net getFirstOutput] getInst]
    set offset [expr {abs([get_property [get_pins [$leaf_buffer getName]/Y] arrival_max_rise] - $core_mean)}]
    if {$best eq "" || $offset < [lindex $best 0]} {
      set best [list $offset $distance $leaf_buffer]
    }
  }
  lassign $best offset distance leaf_buffer
  set name [lindex [split [$sram getName] /] 0]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_cell] ${name}_buffer]
  $buffer setSourceType TIMING
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%s clocked by %s beside %s, %.1f um from its pin, leaf %.1f ps from the mean" [$sram getName] \
          [$buffer getName] [$leaf_buffer getName] [hoc_um $distance] $offset]
}

hoc_global_connect
detailed_placement
set cells_tree [llength [$block getInsts]]

# Port budgets count from the registers' mean clock arrival. The constraints are read again with the
# tree in place, so that each port delay gets a reference pin near that mean.
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# setup and hold repair
# The scan enable is lifted for hold, so that the shift paths along the chains are repaired too.
set hold_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

hoc_global_connect
detailed_placement
check_placement -verbose
hoc_check_supplies
estimate_parasitics -placement

# clock reports
report_cts
foreach clock {core_clk fabric_clk} {
  report_clock_latency -clocks $clock
}
report_clock_skew -setup
report_clock_skew -hold

set core_mean [hoc_mean_arrival $core_registers]
foreach pin $sram_pins {
  set sram_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  puts [format "%s clock arrival %.1f ps, slew %.1f ps, register mean %.1f ps" [get_full_name $sram_pin] \
          [get_property $sram_pin arrival_max_rise] [get_property $sram_pin slew_max_rise] $core_mean]
}

# timing after repair
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set cells_after [llength [$block getInsts]]
puts "cells: $cells_before before, [expr {$cells_tree - $cells_before}] added with the trees, [expr {$cells_after - $cells_tree}] by timing repair"
hoc_write
