# Clock trees of jialing_hoc and timing repair with propagated clocks
source $::env(HOC_ROOT)/flow/scripts/common.tcl

# Slow and fast corners, so that hold is repaired at both, as sign-off checks it. The platform ships
# the fast RVT simple cells twice, in two identical files, and one of them is read. The SRAMs' only
# view is typical, so the fast corner finds it already read and uses it too.
proc hoc_read_libraries {} {
  global hoc_platform
  set folder $hoc_platform/lib/NLDM
  define_corners slow fast
  foreach {corner suffix} {slow SS fast FF} {
    foreach vt {L R SL} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $folder/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $corner $folder/fakeram_256x128.lib
    read_liberty -corner $corner $folder/fakeram_256x64.lib
  }
}

hoc_load
set block [hoc_block]
set db [ord::get_db]
set cells_before [llength [$block getInsts]]

# The platform's clock wire is 51 ohm/um. The router puts clock nets on M4 to M7, so we estimate
# them as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

proc hoc_corner_slacks {} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      puts [format "%s %s: worst slack %.1f ps, %s to %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
              [get_property $path slack] [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]]]
    }
  }
}

proc hoc_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc hoc_arrival {iterm} {
  return [get_property [hoc_pin $iterm] arrival_max_rise]
}

proc hoc_is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc hoc_is_sink {iterm} {
  set pin [hoc_pin $iterm]
  return [expr {[llength $pin] && [get_property $pin is_register_clock]}]
}

# Buffers and inverters of the tree, dummy loads included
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

# clock gates
# The RTL's gates are the weakest ICG, which gave 240 ps of slew at the slow corner into the trees
# below them. The stronger LVT gate has the same pins.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[hoc_is_gate $inst]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
puts "clock gates resized to ICGx4_ASAP7_75t_L: [llength $gates]"

# Groups of pins that lie more than $gap apart, in dbu
proc hoc_clusters {iterms gap} {
  set left {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend left [list $x $y $iterm]
  }
  set clusters {}
  while {[llength $left]} {
    set cluster [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set index 0} {$index < [llength $cluster]} {incr index} {
      lassign [lindex $cluster $index] x y
      set rest {}
      foreach point $left {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $gap} {
          lappend cluster $point
        } else {
          lappend rest $point
        }
      }
      set left $rest
    }
    lappend clusters $cluster
  }
  return $clusters
}

# A gate whose registers lie in groups more than 40 um apart gets a copy at the centre of each group
# but the nearest. Otherwise the tree builder runs one leaf wire across the block to the outlying
# registers (the bypass line's valid and user bits, 90 um from their stage).
set gate_gap [hoc_to_dbu 40]
set copies 0
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set clusters [hoc_clusters $loads $gate_gap]
  if {[llength $clusters] < 2} continue
  lassign [$gate getLocation] gate_x gate_y
  set ranked {}
  foreach cluster $clusters {
    set sum 0
    foreach point $cluster {
      incr sum [expr {abs([lindex $point 0] - $gate_x) + abs([lindex $point 1] - $gate_y)}]
    }
    lappend ranked [list [expr {$sum / [llength $cluster]}] $cluster]
  }
  foreach entry [lrange [lsort -integer -index 0 $ranked] 1 end] {
    incr copies
    set copy [odb::dbInst_create $block $gate_master clock_gate_copy_$copies]
    set sum_x 0
    set sum_y 0
    foreach point [lindex $entry 1] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $copy setLocation [expr {$sum_x / [llength [lindex $entry 1]]}] [expr {$sum_y / [llength [lindex $entry 1]]}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [hoc_clock_net clock_gate_copy_${copies}_gclk]
    [$copy findITerm GCLK] connect $net
    foreach point [lindex $entry 1] {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    puts "[$copy getName] takes [llength [lindex $entry 1]] registers of [$gate getName]"
  }
}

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

# The trunk's cells stay netlist cells, since the tree builder skips a net that one of its own timing
# buffers drives.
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

# The port's loads move to the trunk's end. The netlist is flat below its modules, so the pins only
# change nets.
foreach iterm [$core_port_net getITerms] {
  if {[[$iterm getInst] getName] eq "core_clk_trunk_0"} continue
  $iterm disconnect
  $iterm connect $trunk_net
}
set hub_net $trunk_net

# trees
# fabric_clk's tree starts at its port, beside its registers on the west edge. Non-default rules are
# left off the trees, since timing repair after the tree can stop with ODB-0445 where they are set.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree builder's dummy loads (589 cells in a run with them, 316 of them SLVT) are left out, since
# the balancing below evens out the arrivals anyway.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 -macro_clustering_size 8 \
  -macro_clustering_max_diameter 40 -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# slow nets
# The tree builder gives a small gated net one H-tree level per halving of its region and no limit on
# a leaf's spread, and its upper nets reach up to 15 leaf buffers. Clock pins of the bypass line and
# the curve file then saw 72 ps of slew at the typical corner after global routing, where the
# placement estimate had given 50 ps at the slow corner. A net of the tree whose slowest load is over
# 30 ps in the estimate is split along its longer side, and the second half gets a buffer of its own
# at its centre, fed from the net that feeds the driver. The trunk's nets are not split: their new
# buffers would be fed from the net above, up to the port, and in one run a split buffer at the hub was
# fed over 150 um from the port (145 ps) in place of the trunk. A limit of 38 ps left 58 buffer inputs of
# the tree over 60 ps at TT after global routing (up to 115 ps), since the new buffers load the net
# above them.
set split_count 0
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
    set xs {}
    set ys {}
    foreach load $loads {
      lappend xs [lindex $load 0]
      lappend ys [lindex $load 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $moved {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    incr split_count
    set output [hoc_clock_net clock_split_net_$split_count]
    set master [[[$driver getInst] getMaster] getName]
    hoc_clock_buffer clock_split_$split_count $master [expr {$sum_x / [llength $moved]}] \
      [expr {$sum_y / [llength $moved]}] [[[$driver getInst] findITerm A] getNet] $output
    foreach load $moved {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr split
  }
  return $split
}

estimate_parasitics -placement
for {set pass 1} {$pass <= 4} {incr pass} {
  set split [hoc_split_nets 30.0]
  estimate_parasitics -placement
  puts "clock nets split in pass $pass: $split"
}

# balance
# The tree builder's delay buffers left the gates' register groups of this design about 90 ps apart
# at the slow corner. We take every gate, every leaf of the ungated tree and every SRAM as a group,
# drop delay buffers above groups that are all late, and add buffers at the entry of each early group,
# so that each group's mean arrival comes within about 8 ps of the mean over all registers. A lightly
# loaded BUFx12f adds 15 ps at the slow corner (a BUFx4 adds 25). A late group whose delay buffers
# are shared with groups that are not late stays late.
set delay_cell BUFx12f_ASAP7_75t_L
set delay_step 15.0
set delay_count 0
set removed_count 0

# the tree builder's delay buffers and ours
proc hoc_is_delay {inst} {
  return [expr {[string match *delaybuf_* [$inst getName]] || [string match clock_delay_* [$inst getName]]}]
}

# registers below a net, through repeaters
proc hoc_registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[hoc_is_gate $inst]} continue
    if {[hoc_is_sink $iterm]} {
      lappend found $iterm
    } elseif {[hoc_is_repeater $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[hoc_registers_below $output]
      }
    }
  }
  return $found
}

# Groups below a net of the ungated tree, each as {entry sinks delay_buffers_above}. A gate's entry is
# its clock pin. A net that drives registers only is a leaf, entered at its driver's input; a register
# on a net that also feeds buffers is a group of its own.
proc hoc_groups {net above} {
  set groups {}
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[hoc_is_gate $inst]} {
      set sinks [hoc_registers_below [[$inst findITerm GCLK] getNet]]
      if {[llength $sinks]} {
        lappend groups [list $iterm $sinks $above]
      }
      incr others
    } elseif {[hoc_is_sink $iterm]} {
      lappend registers $iterm
    } elseif {[hoc_is_repeater $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} continue
      incr others
      set path $above
      if {[hoc_is_delay $inst]} {
        lappend path $inst
      }
      lappend groups {*}[hoc_groups $output $path]
    }
  }
  if {[llength $registers] && !$others} {
    lappend groups [list [[[$net getFirstOutput] getInst] findITerm A] $registers $above]
  } else {
    foreach iterm $registers {
      lappend groups [list $iterm [list $iterm] $above]
    }
  }
  return $groups
}

proc hoc_group_mean {group} {
  set total 0.0
  foreach iterm [lindex $group 1] {
    set total [expr {$total + [hoc_arrival $iterm]}]
  }
  return [expr {$total / [llength [lindex $group 1]]}]
}

# Delays the pin by a chain of buffers placed at its cell.
proc hoc_delay_pin {iterm count} {
  global delay_cell delay_count
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    incr delay_count
    set output [hoc_clock_net clock_delay_net_$delay_count]
    hoc_clock_buffer clock_delay_$delay_count $delay_cell $x $y $net $output
    set net $output
  }
  $iterm connect $net
}

proc hoc_bypass {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Drops delay buffers from the top down where every group below is late by the buffer's delay, give
# or take half a step.
proc hoc_trim {groups target} {
  global delay_step
  set lateness {}
  set buffers {}
  foreach group $groups {
    lappend lateness [expr {[hoc_group_mean $group] - $target}]
    foreach buffer [lindex $group 2] {
      if {![dict exists $buffers $buffer]} {
        set input [hoc_arrival [$buffer findITerm A]]
        dict set buffers $buffer [list $input [expr {[hoc_arrival [$buffer findITerm Y]] - $input}]]
      }
    }
  }
  set order {}
  dict for {buffer times} $buffers {
    lappend order [list [lindex $times 0] [lindex $times 1] $buffer]
  }
  set removed 0
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry input delay buffer
    set members {}
    set slack 1e9
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[lsearch -exact [lindex $groups $index 2] $buffer] < 0} continue
      lappend members $index
      set slack [expr {min($slack, [lindex $lateness $index])}]
    }
    if {![llength $members] || $slack < $delay - 0.5 * $delay_step} continue
    hoc_bypass $buffer
    incr removed
    foreach index $members {
      lset lateness $index [expr {[lindex $lateness $index] - $delay}]
    }
  }
  return $removed
}

# Delays the entry of each early group.
proc hoc_pad {groups target} {
  global delay_step
  set added 0
  foreach group $groups {
    set count [expr {int(round(($target - [hoc_group_mean $group]) / $delay_step))}]
    if {$count > 0} {
      hoc_delay_pin [lindex $group 0] $count
      incr added $count
    }
  }
  return $added
}

proc hoc_balance {target} {
  global hub_net removed_count
  set removed [hoc_trim [hoc_groups $hub_net {}] $target]
  incr removed_count $removed
  estimate_parasitics -placement
  set added [hoc_pad [hoc_groups $hub_net {}] $target]
  estimate_parasitics -placement
  return [list $removed $added]
}

proc hoc_spread {groups} {
  set means {}
  foreach group $groups {
    lappend means [hoc_group_mean $group]
  }
  return [format "group means %.1f to %.1f ps" [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

proc hoc_register_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set core_registers [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock==1"]
estimate_parasitics -placement
set target [hoc_register_mean $core_registers]
puts [format "core_clk: %d groups, register mean %.1f ps, %s" [llength [hoc_groups $hub_net {}]] $target \
        [hoc_spread [hoc_groups $hub_net {}]]]
# After the first round the target rises to within 30 ps of the latest group, since trimming cannot
# speed up every late group. At the register mean, the arrivals spread over 99 ps; raised, they spread
# over 59 ps, for 30 ps more insertion and about 560 more delay buffers.
set window 30.0
for {set round 1} {$round <= 2} {incr round} {
  lassign [hoc_balance $target] removed added
  puts [format "balance round %d: %d delay buffers dropped, %d added, %s" $round $removed $added \
          [hoc_spread [hoc_groups $hub_net {}]]]
  if {$round == 1} {
    set latest 0.0
    foreach group [hoc_groups $hub_net {}] {
      set latest [expr {max($latest, [hoc_group_mean $group])}]
    }
    set target [expr {max($target, $latest - $window)}]
    puts [format "target raised to %.1f ps, %.0f ps below the latest group" $target $window]
  }
}

# SRAM clock pins on the register tree
# Each SRAM is fed from a net of the ungated tree near its clock pin, through a BUFx12f at the pin,
# since its 25 fF pin would slow a leaf's flops. Of the nets whose driver lies within 30 um of the
# pin (or further, if none fits), we take the one that needs the fewest added buffers to bring the
# SRAM to the registers' mean.
proc hoc_ungated_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[hoc_is_gate $inst] || ![hoc_is_repeater $inst]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[hoc_ungated_nets $output]
    }
  }
  return $found
}

set sram_cell BUFx12f_ASAP7_75t_L
set sram_delay 25.0
set sram_reach [hoc_to_dbu 30]
set tree_nets [lrange [hoc_ungated_nets $hub_net] 1 end]
foreach pin $sram_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  for {set reach $sram_reach} {$best eq ""} {set reach [expr {2 * $reach}]} {
    if {$reach > [[$block getDieArea] dx] + [[$block getDieArea] dy]} {
      error "no net of the register tree can clock [$sram getName] at the registers' mean"
    }
    foreach net $tree_nets {
      set driver [$net getFirstOutput]
      lassign [$driver getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
      set missing [expr {$target - [hoc_arrival $driver] - $sram_delay}]
      if {$missing < -0.5 * $delay_step} continue
      set count [expr {max(0, int(round($missing / $delay_step)))}]
      set error [expr {abs($missing - $count * $delay_step)}]
      if {$best eq "" || $count < [lindex $best 0] || ($count == [lindex $best 0] && $error < [lindex $best 1])} {
        set best [list $count $error $net]
      }
    }
  }
  lassign $best count error net
  set name [lindex [split [$sram getName] /] 0]_clock
  set output [hoc_clock_net $name]
  set buffer [hoc_clock_buffer ${name}_buffer $sram_cell $pin_x $pin_y $net $output]
  $pin connect $output
  if {$count} {
    hoc_delay_pin [$buffer findITerm A] $count
  }
  puts "[$sram getName] clocked from [$net getName] through $count delay buffers and [$buffer getName]"
}

estimate_parasitics -placement
lassign [hoc_balance $target] removed added
puts [format "balance with SRAMs: %d delay buffers dropped, %d added, %s" $removed $added \
        [hoc_spread [hoc_groups $hub_net {}]]]
puts "clock delay buffers: $delay_count added, $removed_count dropped"
puts [format "core_clk register mean %.1f ps against the target of %.1f ps" [hoc_register_mean $core_registers] $target]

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
hoc_corner_slacks
report_tns

# The copied gates' enable nets are new and long. As in placement, the scan enable's case is lifted
# for the repair of slews.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup and hold repair
# Global routing cost 33 ps of setup, so setup is repaired with 10 ps to spare. The scan enable is
# lifted for hold, so that the shift paths along the chains are repaired too. The hold margin covers
# the change to routed parasitics, which took 6 ps at the fast corner by global routing.
set hold_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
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

foreach clock {core_clk fabric_clk} {
  set arrivals {}
  set worst_slew 0.0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], \
                              [get_property $pin slew_max_fall])}]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s: %d clock pins, late arrival %.1f to %.1f ps, mean %.1f ps, worst slew %.1f ps" $clock \
          [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $worst_slew]
}
foreach pin $sram_pins {
  set sram_pin [hoc_pin $pin]
  puts [format "%s: late arrival %.1f ps, slew %.1f ps" [get_full_name $sram_pin] \
          [get_property $sram_pin arrival_max_rise] [get_property $sram_pin slew_max_rise]]
}

# timing after repair
hoc_corner_slacks
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set cells_after [llength [$block getInsts]]
puts "cells: $cells_before before, [expr {$cells_tree - $cells_before}] added with the trees,\
  [expr {$cells_after - $cells_tree}] by timing repair"
hoc_write
