# Clock trees of jialing_hoc
source $::env(HOC_ROOT)/flow/scripts/common.tcl
set hoc_corners {slow fast}
hoc_load
set block [hoc_block]
set db [ord::get_db]
set cells_before [llength [$block getInsts]]

# The platform's clock wire is 51 ohm/um. The router puts clock nets on M4 to M7, so we estimate
# them as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

proc hoc_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc hoc_is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc hoc_is_repeater {inst} {
  global hoc_repeater_kind
  set name [[$inst getMaster] getName]
  if {![info exists hoc_repeater_kind($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set hoc_repeater_kind($name) [expr {$cell ne "" && \
      ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $hoc_repeater_kind($name)
}

# A net never shares a name with an instance, which the written Verilog could not hold.
proc hoc_clock_net {name} {
  if {[[hoc_block] findInst $name] ne "NULL"} {
    error "clock net $name would take an instance's name"
  }
  set net [odb::dbNet_create [hoc_block] $name]
  $net setSigType CLOCK
  return $net
}

proc hoc_clock_buffer {name cell x y input output} {
  if {[[hoc_block] findNet $name] ne "NULL"} {
    error "clock buffer $name would take a net's name"
  }
  set buffer [odb::dbInst_create [hoc_block] [[ord::get_db] findMaster $cell] $name]
  $buffer setSourceType TIMING
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# SRAM clock gates
# Each SRAM is clocked through a clock gate of its own, enabled by its chip enable. The gate goes to
# the SRAM's clock pin and stays on core_clk, so the tree builder takes it as a sink like any other
# gate, and the SRAM is clocked as the gated registers are. The SRAM's own pin on the port net would
# get a macro tree of its own, well ahead of its flops.
set core_port_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set gate ""
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [hoc_is_gate [$driver getInst]]} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq "" || [[$gate findITerm CLK] getNet] ne $core_port_net} {
    error "SRAM [$inst getName] is not clocked by a clock gate on core_clk"
  }
  lassign [$pin getAvgXY] found x y
  $gate setLocation $x $y
  lappend sram_pins $pin
  lappend sram_gates $gate
}
puts "SRAM clock gates moved to their clock pins: [llength $sram_gates]"

# clock gates
# The RTL's gates are the weakest ICG, which gave 240 ps of slew at the slow corner into the trees
# below them. The stronger LVT gate has the same pins.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gates {}
# An SRAM's 25 fF clock pin takes the strongest gate, which gives about 30 ps at SS, as a register
# gate gives its flops.
set sram_gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_gates $inst] >= 0} {
    $inst swapMaster $sram_gate_master
  } elseif {[hoc_is_gate $inst]} {
    $inst swapMaster $gate_master
  }
  if {[hoc_is_gate $inst]} {
    lappend gates $inst
  }
}
puts "clock gates resized: [llength $sram_gates] SRAM gates to ICGx8DC_ASAP7_75t_L, [expr {[llength $gates] - [llength $sram_gates]}] others to ICGx4_ASAP7_75t_L"

# Splits the points {x y iterm} at the median of the longer side until each part's bounding box has
# a half-perimeter of at most $limit dbu.
proc hoc_partition {points limit {most 16}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $most && $width + $height <= $limit} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [hoc_partition [lrange $sorted 0 [expr {$half - 1}]] $limit $most] \
            [hoc_partition [lrange $sorted $half end] $limit $most]]
}

# gates cloned by location
# The curve file's shadow-entry and read-port gates each clock one flop in every bit slice, so each
# gated net spans the whole file (about 120 um). A gate whose registers spread over 45 um or number
# over 32 is split by location, and each part gets its own gate at its centre, so that the tree
# builder reaches every part with short leaves. Every copy's clock pin is a load of the ungated tree,
# which switches on every edge, so the parts are as large as the slew at their registers allows. With
# 30 um and 16 registers the tree held 973 copies, which drew a fifth of the ungated tree's power.
set gate_span [hoc_to_dbu 45.0]
set gate_loads 32
set copies 0
set cloned 0

# The tree builder leaves a sink unconnected where two sinks share a point (run P19 lost one gate's
# clock so), so each gate takes the first free point one site east of its centre and on.
array set gate_points {}
proc hoc_free_point {x y} {
  global gate_points
  while {[info exists gate_points($x,$y)]} {
    incr x 54
  }
  set gate_points($x,$y) 1
  return [list $x $y]
}
proc hoc_gate_loads {gate} {
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  return $points
}

# The gate takes the first part, at its centre, and each other part gets a copy of its own.
proc hoc_gate_split {gate parts} {
  global gate_master copies
  set block [hoc_block]
  set first 1
  foreach part $parts {
    set sum_x 0
    set sum_y 0
    foreach point $part {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lassign [hoc_free_point [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]] x y
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }
    incr copies
    set copy [odb::dbInst_create $block $gate_master clock_gate_copy_$copies]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [hoc_clock_net clock_gate_copy_${copies}_gclk]
    [$copy findITerm GCLK] connect $net
    foreach point $part {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
  }
}

foreach gate $gates {
  if {[lsearch -exact $sram_gates $gate] >= 0} continue
  set points [hoc_gate_loads $gate]
  if {![llength $points]} continue
  set parts [hoc_partition $points $gate_span $gate_loads]
  if {[llength $parts] > 1} {
    incr cloned
  }
  hoc_gate_split $gate $parts
}
puts [format "clock gates split by location (%.0f um, %d loads): %d gates, %d copies" [hoc_um $gate_span] \
        $gate_loads $cloned $copies]

# core_clk spare flops
# The tree builder gave the core_clk spare flops leaves of their own, on branches up to two levels
# deeper than the registers' (the latest sinks of run P26, 402 to 410 ps at SS where the registers
# ended at 381 ps). They sit out the tree builder and join the trees' leaves once those are balanced.
set parked_spares {}
foreach iterm [$core_port_net getITerms] {
  if {[$iterm isInputSignal] && [string match spare_i*_flop_* [[$iterm getInst] getName]]} {
    lappend parked_spares $iterm
  }
}
foreach iterm $parked_spares {
  $iterm disconnect
}
puts "core_clk spare flops kept out of the tree builder: [llength $parked_spares]"

# core_clk root
# The tree builder puts its first buffer at the centre of its sinks, so the trunk ends there.
set sum_x 0.0
set sum_y 0.0
set sink_count 0
foreach iterm [$core_port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + [hoc_um $x]}]
  set sum_y [expr {$sum_y + [hoc_um $y]}]
  incr sink_count
}
set hub_x [expr {$sum_x / $sink_count}]
set hub_y [expr {$sum_y / $sink_count}]

# core_clk trunk
# From the port on the west edge to the root, a BUFx12f at least every 60 um. The trunk's cells stay
# netlist cells, since the tree builder skips a net that one of its own timing buffers drives.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_step 60.0
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set start_x [hoc_um [[$block getCoreArea] xMin]]
set start_y [hoc_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set trunk_length [expr {abs($hub_x - $start_x) + abs($hub_y - $start_y)}]
set trunk_steps [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]
puts [format "core_clk trunk: %.1f um from (%.1f, %.1f) to (%.1f, %.1f), %d buffers" \
        $trunk_length $start_x $start_y $hub_x $hub_y $trunk_steps]
set trunk_net $core_port_net
for {set step 0} {$step < $trunk_steps} {incr step} {
  set fraction [expr {double($step) / $trunk_steps}]
  set x [hoc_to_dbu [expr {$start_x + ($hub_x - $start_x) * $fraction}]]
  set y [hoc_to_dbu [expr {$start_y + ($hub_y - $start_y) * $fraction}]]
  set net [hoc_clock_net [expr {$step == $trunk_steps - 1 ? "core_clk_hub" : "core_clk_trunk_net_$step"}]]
  set buffer [hoc_clock_buffer core_clk_trunk_$step $trunk_cell $x $y $trunk_net $net]
  $buffer setSourceType NETLIST
  set trunk_net $net
}
foreach iterm [$core_port_net getITerms] {
  if {[[$iterm getInst] getName] eq "core_clk_trunk_0"} continue
  $iterm disconnect
  $iterm connect $trunk_net
}
set hub_net $trunk_net

# trees
# The gated nets get no tree of their own: each gate drives at most 16 registers within 30 um, as a
# leaf buffer does. The tree builder then sees every gate as a sink of the main tree, beside the
# ungated registers. fabric_clk's tree starts at its port, beside its registers on the west edge.
# Non-default rules are left off the trees, since timing repair after the tree can stop with
# ODB-0445 where they are set.
set fabric_net [[$block findBTerm fabric_clk] getNet]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 -apply_ndr none -repair_clock_nets -dont_use_dummy_load \
  -clk_nets [list [$hub_net getName] [$fabric_net getName]]

# sinks off their leaves
# The tree builder's branch points can fall in the notch, and legalizing moved one leaf buffer 120 um
# from the gate it drives (135.6 ps of slew at SS after routing). It also hangs a few registers on
# upper nets beside buffers, a level early. Each such sink moves to the leaf net whose driver lies
# nearest, and a buffer left without loads goes.
hoc_global_connect
detailed_placement

# every clock pin still on a net
set unclocked 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] eq "NULL" && [lsearch -exact $parked_spares $clock] < 0} {
    puts "Error: [$inst getName]/CLK has no net after the tree builder"
    incr unclocked
  }
}
if {$unclocked} {
  error "$unclocked clock pins left without a net"
}

proc hoc_leaf_nets {} {
  set leaves {}
  foreach net [[hoc_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![hoc_is_repeater [$driver getInst]]} continue
    if {[string match core_clk_trunk_* [[$driver getInst] getName]]} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [hoc_is_repeater [$iterm getInst]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

set sink_reach [hoc_to_dbu 30]
set strays {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![hoc_is_repeater [$driver getInst]]} continue
  if {[string match core_clk_trunk_* [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set upper 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [hoc_is_repeater [$iterm getInst]]} {
      set upper 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [hoc_is_repeater [$iterm getInst]]} continue
    lassign [$iterm getAvgXY] found x y
    if {$upper || abs($x - $driver_x) + abs($y - $driver_y) > $sink_reach} {
      lappend strays $iterm
    }
  }
}
# The subtree below the hub that a net belongs to, named by its first buffer
proc hoc_subtree_root {net} {
  global hub_net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    if {[$input getNet] eq $hub_net} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

# A stray stays in its own subtree. Moved to a leaf of the gates' tree, an ungated register would
# be clocked a gate's delay ahead of the rest (in release 1.1 three were, 30 to 40 ps early, and the
# earliest of them set the skew at SS).
set leaves [hoc_leaf_nets]
set leaf_root {}
foreach net $leaves {
  dict set leaf_root [$net getName] [hoc_subtree_root $net]
}
set emptied 0
foreach iterm $strays {
  lassign [$iterm getAvgXY] found x y
  set root [hoc_subtree_root [$iterm getNet]]
  set best ""
  foreach own {1 0} {
    foreach net $leaves {
      if {$own && $root ne "" && [dict get $leaf_root [$net getName]] ne $root} continue
      lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best ne ""} break
    puts "Warning: no leaf of [[$iterm getInst] getName]'s own subtree, any leaf taken"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [lindex $best 1]
  puts [format "%s/%s moved from %s to %s, %.1f um from its driver" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$old getName] [[lindex $best 1] getName] [hoc_um [lindex $best 0]]]
  set loads 0
  foreach other [$old getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    set leaves [lsearch -all -inline -not -exact $leaves $old]
    set buffer [[$old getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    incr emptied
  }
}
puts "sinks moved to a nearer leaf: [llength $strays], buffers left without loads: $emptied"

# slow nets
# The tree builder's upper nets reach up to 15 buffers over a quarter of the block, with up to 89 ps
# of slew at their loads. A net whose slowest load is over 40 ps is split along its longer side, and
# the second half gets a copy of the driver at its centre, fed from the driver's input net, so that
# the tree keeps its depth. The trunk's nets are not split, since a copy of a trunk buffer would be
# fed from the port.
proc hoc_split_nets {limit} {
  global split_count
  set block [hoc_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![hoc_is_repeater [$driver getInst]]} continue
    if {[string match core_clk_trunk_* [[$driver getInst] getName]]} continue
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [hoc_pin $iterm]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
    if {[llength $loads] < 2 || $worst <= $limit} continue
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    incr split_count
    set output [hoc_clock_net clock_split_net_$split_count]
    hoc_clock_buffer clock_split_$split_count [[[$driver getInst] getMaster] getName] \
      [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}] \
      [[[$driver getInst] findITerm A] getNet] $output
    foreach load $moved {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr split
  }
  return $split
}

set split_count 0
estimate_parasitics -placement
for {set pass 1} {$pass <= 3} {incr pass} {
  set split [hoc_split_nets 40.0]
  estimate_parasitics -placement
  puts "clock nets split in pass $pass: $split"
}

# slow gated nets
# A gated net whose slowest load is over 75 ps at SS is halved along its longer side, and the copy
# takes its clock from the gate's own leaf. Sign-off holds register clock pins to 60 ps at TT, which
# is about 80 ps at SS.
for {set pass 1} {$pass <= 2} {incr pass} {
  set split 0
  foreach inst [$block getInsts] {
    if {![hoc_is_gate $inst] || [lsearch -exact $sram_gates $inst] >= 0} continue
    set points [hoc_gate_loads $inst]
    if {[llength $points] < 2} continue
    set worst 0.0
    foreach point $points {
      set pin [hoc_pin [lindex $point 2]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= 75.0} continue
    hoc_gate_split $inst [hoc_partition $points 1000000000 [expr {([llength $points] + 1) / 2}]]
    incr split
  }
  estimate_parasitics -placement
  puts "slow gated nets split in pass $pass: $split, copies now $copies"
  if {!$split} break
}

proc hoc_register_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# subtree balance
# The tree builder builds one tree for the gates and one for the ungated registers, and with
# -clk_nets it does not balance them. Each subtree on the hub net gets BUFx12f delay buffers (15 ps
# each) at its root, so that its registers' mean comes within half a step of the latest subtree's.
proc hoc_registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[hoc_is_gate $inst]} {
      lappend found {*}[hoc_registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[hoc_is_repeater $inst]} {
      lappend found {*}[hoc_registers_below [[$inst getFirstOutput] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found [hoc_pin $iterm]
    }
  }
  return $found
}

set delay_step 15.0
set subtrees {}
foreach iterm [$hub_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set registers [hoc_registers_below [[[$iterm getInst] getFirstOutput] getNet]]
  if {![llength $registers]} continue
  set mean [hoc_register_mean $registers]
  lappend subtrees [list $iterm $mean [llength $registers]]
}
set latest [tcl::mathfunc::max {*}[lmap subtree $subtrees {lindex $subtree 1}]]
set delay_count 0
foreach subtree $subtrees {
  lassign $subtree iterm mean count
  set steps [expr {int(round(($latest - $mean) / $delay_step))}]
  puts [format "subtree at %s: %d registers, mean %.1f ps, %d delay buffers" \
          [[$iterm getInst] getName] $count $mean $steps]
  if {!$steps} continue
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set step 0} {$step < $steps} {incr step} {
    incr delay_count
    set output [hoc_clock_net clock_delay_net_$delay_count]
    hoc_clock_buffer clock_delay_$delay_count BUFx12f_ASAP7_75t_L $x $y $net $output
    set net $output
  }
  $iterm connect $net
}

# insertion held to release 1.2's
# The SoC's top level balances its clocks to the block's mean insertion, so the tree keeps that of
# release 1.2: 345.0 ps at SS by this stage's estimate, which routing took to 342.1 ps (run P23).
# Larger gated nets make the gates slower, so a later mean takes the trunk's buffers, which every
# register shares, one by one to their SLVT twin.
proc hoc_core_mean {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock==1"] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set target_mean 345.0
estimate_parasitics -placement
set mean [hoc_core_mean]
puts [format "core_clk mean arrival %.1f ps against %.1f ps" $mean $target_mean]
for {set step 0} {$step < $trunk_steps && $mean > $target_mean} {incr step} {
  set buffer [$block findInst core_clk_trunk_$step]
  $buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
  estimate_parasitics -placement
  set swapped [hoc_core_mean]
  if {abs($swapped - $target_mean) > abs($mean - $target_mean)} {
    $buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
    estimate_parasitics -placement
    puts [format "core_clk_trunk_$step left LVT: SLVT would give %.1f ps" $swapped]
    break
  }
  set mean $swapped
  puts [format "core_clk_trunk_$step made SLVT: mean arrival %.1f ps" $mean]
}

# fabric_clk's tree likewise keeps 1.2's 82.1 ps at SS by this stage's estimate (75.5 ps routed). Its
# tree has no trunk, so its buffers go to SLVT a level at a time from the root, each level whole.
proc hoc_fabric_mean {} {
  set arrivals [lmap pin [get_pins -of_objects [all_registers -clock fabric_clk -edge_triggered] \
                            -filter "is_register_clock==1"] {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set fabric_target 82.1
set mean [hoc_fabric_mean]
puts [format "fabric_clk mean arrival %.1f ps against %.1f ps" $mean $fabric_target]
set level [list $fabric_net]
for {set depth 1} {$depth <= 6 && $mean > $fabric_target} {incr depth} {
  set buffers {}
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![hoc_is_repeater [$iterm getInst]]} continue
      lappend buffers [$iterm getInst]
      lappend next [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  if {![llength $buffers]} break
  set masters {}
  foreach buffer $buffers {
    set old [[$buffer getMaster] getName]
    lappend masters $old
    regsub {_75t_[LR]$} $old {_75t_SL} fast
    $buffer swapMaster [$db findMaster $fast]
  }
  estimate_parasitics -placement
  set swapped [hoc_fabric_mean]
  if {abs($swapped - $fabric_target) > abs($mean - $fabric_target)} {
    foreach buffer $buffers old $masters {
      $buffer swapMaster [$db findMaster $old]
    }
    estimate_parasitics -placement
    puts [format "fabric_clk level $depth left as it was: SLVT would give %.1f ps" $swapped]
    break
  }
  set mean $swapped
  puts [format "fabric_clk level $depth, %d buffers made SLVT: mean arrival %.1f ps" [llength $buffers] $mean]
  set level $next
}

# spare flops onto the leaves
# Each island's core_clk spare flops get a clock buffer of their own at their centre. East of the
# hub most leaves near an island are the gates' leaves, whose loads (the gates' clock pins) run about
# 45 ps ahead of the registers, so the buffer's delay brings the flops back into the registers' spread
# there, and where the registers' leaves are near they stay within it. The buffer joins the core_clk
# leaf net (at most 23 loads) that minimises the distance of its loads' mean arrival plus the buffer's
# own delay from the registers' mean, plus 0.5 ps for each um from the leaf's driver, among the leaves
# within 30 um (60, 120 or any distance if none).
estimate_parasitics -placement
set register_mean [hoc_core_mean]
set core_leaves {}
foreach net [hoc_leaf_nets] {
  if {[hoc_subtree_root $net] eq ""} continue
  set total 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set total [expr {$total + [get_property [hoc_pin $iterm] arrival_max_rise]}]
    incr loads
  }
  if {!$loads} continue
  lassign [[$net getFirstOutput] getAvgXY] found x y
  lappend core_leaves [list $net $x $y [expr {$total / $loads}] $loads]
}
puts [format "core_clk leaves: %d, registers' mean arrival %.1f ps" [llength $core_leaves] $register_mean]

set island_flops [dict create]
foreach iterm $parked_spares {
  if {![regexp {^spare_i([0-9]+)_flop_} [[$iterm getInst] getName] -> island]} {
    error "no island in the name [[$iterm getInst] getName]"
  }
  dict lappend island_flops $island $iterm
}
set spare_buffer_master BUFx4_ASAP7_75t_L
set island_buffers {}
dict for {island flops} $island_flops {
  set sum_x 0
  set sum_y 0
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  # first on the nearest leaf, to measure the buffer's delay
  set nearest ""
  foreach leaf $core_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $net]
    }
  }
  set output [hoc_clock_net clock_spare_i${island}_net]
  set buffer [hoc_clock_buffer clock_spare_i$island $spare_buffer_master $x $y [lindex $nearest 1] $output]
  foreach iterm $flops {
    $iterm connect $output
  }
  lappend island_buffers [list $island $buffer $x $y $flops]
}
estimate_parasitics -placement
foreach entry $island_buffers {
  lassign $entry island buffer x y flops
  set input [get_property [hoc_pin [$buffer findITerm A]] arrival_max_rise]
  set delay [expr {[tcl::mathop::+ {*}[lmap iterm $flops {get_property [hoc_pin $iterm] arrival_max_rise}]] / \
                   [llength $flops] - $input}]
  set best ""
  foreach reach {30 60 120 1e6} {
    foreach leaf $core_leaves {
      lassign $leaf net leaf_x leaf_y mean loads
      if {$loads >= 24} continue
      set distance [hoc_um [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
      if {$distance > $reach} continue
      set cost [expr {abs($mean + $delay - $register_mean) + 0.5 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $distance $mean]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    error "no core_clk leaf for island $island's spare flops"
  }
  lassign $best cost net distance mean
  set pin [$buffer findITerm A]
  $pin disconnect
  $pin connect $net
  set index [lsearch -exact -index 0 $core_leaves $net]
  lset core_leaves $index 4 [expr {[lindex $core_leaves $index 4] + 1}]
  puts [format "island %s: %d spare flops on [$buffer getName] (%.1f ps), on %s %.1f um away, loads' mean arrival %.1f ps" \
          $island [llength $flops] $delay [$net getName] $distance $mean]
}
estimate_parasitics -placement
set spare_arrivals [lmap iterm $parked_spares {get_property [hoc_pin $iterm] arrival_max_rise}]
if {[llength $spare_arrivals]} {
  puts [format "core_clk spare flops: %d, late arrival %.1f to %.1f ps, registers' mean %.1f ps" \
          [llength $spare_arrivals] [tcl::mathfunc::min {*}$spare_arrivals] [tcl::mathfunc::max {*}$spare_arrivals] \
          $register_mean]
}

hoc_global_connect
detailed_placement
check_placement -verbose
set cells_tree [llength [$block getInsts]]
hoc_write

# clock reports
report_cts
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock {core_clk fabric_clk} {
  set arrivals {}
  set worst_slew 0.0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  puts [format "%s: %d register clock pins, late arrival %.1f to %.1f ps (spread %.1f, 1%% to 99%% %.1f to %.1f),\
    mean %.1f ps, worst slew %.1f ps" $clock $count $low $high [expr {$high - $low}] \
          [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count * 99 / 100}]] \
          [expr {[tcl::mathop::+ {*}$arrivals] / $count}] $worst_slew]
}
foreach pin $sram_pins {
  set sram_pin [hoc_pin $pin]
  puts [format "%s: late arrival %.1f ps, slew %.1f ps" [get_full_name $sram_pin] \
          [get_property $sram_pin arrival_max_rise] [get_property $sram_pin slew_max_rise]]
}

# tree cells and the slew at their inputs
set tree_cells 0
set slow_inputs 0
set worst_input 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![hoc_is_repeater $inst] && ![hoc_is_gate $inst]} continue
    incr tree_cells
    set pin [hoc_pin $iterm]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst_input [expr {max($worst_input, $slew)}]
    if {$slew > 60.0} {
      incr slow_inputs
    }
  }
}
puts [format "tree: %d buffers and gates, %d inputs over 60 ps, worst %.1f ps" $tree_cells $slow_inputs $worst_input]
puts "cells: $cells_before before, [expr {$cells_tree - $cells_before}] added with the trees"
