# Scan chains of jialing_hoc put in clock tree order
source $::env(HOC_ROOT)/flow/scripts/common.tcl
source $::env(HOC_ROOT)/flow/scripts/scan_common.tcl
hoc_load
set block [hoc_block]
set output_dir [file dirname $::env(HOC_OUTPUT)]

# clock arrivals as the repair stage sees them
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# chains as stitched
set domain_of {}
dict for {domain members} [hoc_scan_flops] {
  foreach flop $members {
    dict set domain_of [lindex $flop 2] $domain
  }
}
set first_stages [hoc_scan_first_stages $domain_of]
set chains {}
set count 0
for {set chain 0} {$chain <= 7} {incr chain} {
  dict set chains $chain [hoc_scan_walk $chain [dict size $domain_of]]
  incr count [llength [dict get $chains $chain]]
}
if {$count != [dict size $domain_of]} {
  error "the chains hold $count stages, and the block has [dict size $domain_of] scan flops"
}

# Net above a clock net, through buffers, inverters and gates, with the arrivals at its driver
proc hoc_order_clock_net {net} {
  global clock_parent clock_depth clock_early clock_late
  set name [$net getName]
  if {[info exists clock_parent($name)]} {
    return $name
  }
  set driver [hoc_scan_driver $net]
  if {$driver eq "NULL"} {
    set clock_parent($name) ""
    set clock_depth($name) 0
    set clock_early($name) 0.0
    set clock_late($name) 0.0
    return $name
  }
  set inst [$driver getInst]
  switch [hoc_scan_kind [$inst getMaster]] {
    gate {
      set input [$inst findITerm CLK]
    }
    buffer - inverter {
      set input [hoc_scan_input $inst]
    }
    default {
      error "clock net $name is driven by [$inst getName], not a gate, buffer or inverter"
    }
  }
  set parent [hoc_order_clock_net [$input getNet]]
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  set clock_parent($name) $parent
  set clock_depth($name) [expr {$clock_depth($parent) + 1}]
  set clock_early($name) [get_property $pin arrival_min_rise]
  set clock_late($name) [get_property $pin arrival_max_rise]
  return $name
}

# flops by index
set index 0
foreach inst [dict keys $domain_of] {
  set pin [get_pins [$inst getName]/CLK]
  lassign [hoc_scan_center $inst] flop_x($index) flop_y($index)
  set flop_inst($index) $inst
  set flop_leaf($index) [hoc_order_clock_net [[$inst findITerm CLK] getNet]]
  set flop_early($index) [get_property $pin arrival_min_rise]
  set flop_late($index) [get_property $pin arrival_max_rise]
  set index_of($inst) $index
  incr index
}

# A link's hold check loses the late arrival of its capture clock less the early arrival of its
# launch clock, taken below the last clock net that both share (slow corner, OCV derates included).
# On the tree-built block, 5 of 4,169 links that lose at most 10 ps missed hold at FF by the 10 ps
# margin, against 5,678 of 6,663 links that lose more. Most of the loss is the derate on long
# unshared clock paths, not skew, so only links that share most of their clock path are safe.
set hold_limit 10.0
proc hoc_order_penalty {launch capture} {
  global flop_leaf flop_early flop_late clock_parent clock_depth clock_early clock_late penalty_cache
  set key $launch,$capture
  if {![info exists penalty_cache($key)]} {
    set first $flop_leaf($launch)
    set second $flop_leaf($capture)
    while {$first ne $second} {
      if {$clock_depth($first) >= $clock_depth($second)} {
        set first $clock_parent($first)
      } else {
        set second $clock_parent($second)
      }
    }
    set penalty_cache($key) [expr {($flop_late($capture) - $clock_late($first)) - ($flop_early($launch) - $clock_early($first))}]
  }
  return $penalty_cache($key)
}

# Links of a chain by class, and its wire from port to port: {same within over wire}
proc hoc_order_links {chain members} {
  global flop_x flop_y flop_leaf hold_limit
  set same 0
  set within 0
  set over 0
  lassign [hoc_scan_port_center scan_in\[$chain\]] x y
  set wire 0.0
  set previous ""
  foreach flop $members {
    set wire [expr {$wire + abs($flop_x($flop) - $x) + abs($flop_y($flop) - $y)}]
    set x $flop_x($flop)
    set y $flop_y($flop)
    if {$previous ne ""} {
      if {$flop_leaf($previous) eq $flop_leaf($flop)} {
        incr same
      } elseif {[hoc_order_penalty $previous $flop] <= $hold_limit} {
        incr within
      } else {
        incr over
      }
    }
    set previous $flop
  }
  lassign [hoc_scan_port_center scan_out\[$chain\]] end_x end_y
  set wire [expr {$wire + abs($end_x - $x) + abs($end_y - $y)}]
  return [list $same $within $over $wire]
}

# Items {x y item} in a short path from start to end: nearest neighbour, then 2-opt
proc hoc_order_path {points start end} {
  set count [llength $points]
  if {$count <= 1} {
    return [lmap point $points {lindex $point 2}]
  }
  set nodes [list $start]
  set here $start
  while {[llength $points]} {
    set best 0
    set best_distance 1e30
    set position 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $position
      }
      incr position
    }
    set here [lindex $points $best]
    lappend nodes $here
    set points [lreplace $points $best $best]
  }
  lappend nodes $end
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count} {incr first} {
      for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
        lassign [lindex $nodes [expr {$first - 1}]] ax ay
        lassign [lindex $nodes $first] bx by
        lassign [lindex $nodes $last] cx cy
        lassign [lindex $nodes [expr {$last + 1}]] dx dy
        set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
        if {$after < $before - 1e-6} {
          set nodes [lreplace $nodes $first $last {*}[lreverse [lrange $nodes $first $last]]]
          set improved 1
        }
      }
    }
  }
  return [lmap node [lrange $nodes 1 end-1] {lindex $node 2}]
}

# Flops below a clock net, from start to end. Each branch of the net is taken whole, so that
# neighbours in the chain share as much of their clock path as the tree allows.
proc hoc_order_walk {net start end} {
  global tree_children tree_flops tree_sum_x tree_sum_y tree_count flop_x flop_y
  set items {}
  foreach child $tree_children($net) {
    lappend items [list [expr {$tree_sum_x($child) / $tree_count($child)}] \
      [expr {$tree_sum_y($child) / $tree_count($child)}] [list net $child]]
  }
  foreach flop $tree_flops($net) {
    lappend items [list $flop_x($flop) $flop_y($flop) [list flop $flop]]
  }
  set path [hoc_order_path $items $start $end]
  set order {}
  set here $start
  for {set position 0} {$position < [llength $path]} {incr position} {
    lassign [lindex $path $position] kind item
    if {$kind eq "flop"} {
      lappend order $item
    } else {
      set next $end
      if {$position + 1 < [llength $path]} {
        lassign [lindex $path [expr {$position + 1}]] next_kind next_item
        if {$next_kind eq "flop"} {
          set next [list $flop_x($next_item) $flop_y($next_item)]
        } else {
          set next [list [expr {$tree_sum_x($next_item) / $tree_count($next_item)}] \
            [expr {$tree_sum_y($next_item) / $tree_count($next_item)}]]
        }
      }
      lappend order {*}[hoc_order_walk $item $here $next]
    }
    set last [lindex $order end]
    set here [list $flop_x($last) $flop_y($last)]
  }
  return $order
}

# The tree walk runs the flops of each leaf net, which lie up to 30 um apart among other gates'
# flops, as one stretch, and so takes 2.4 times the wire of the placement order. Moves of one to
# three flops then shorten the chain where a move saves more than link_weight um of wire for each
# link that it takes over the hold limit. At 25 um the walk's wire falls by a fifth, and 81 more
# of its 10,832 links go over the limit.
set link_weight 25.0
set neighbour_count 10
proc hoc_order_cost {from to} {
  global flop_x flop_y link_weight hold_limit
  set cost [expr {abs($flop_x($from) - $flop_x($to)) + abs($flop_y($from) - $flop_y($to))}]
  if {[string is integer $from] && [string is integer $to] && [hoc_order_penalty $from $to] > $hold_limit} {
    set cost [expr {$cost + $link_weight}]
  }
  return $cost
}

proc hoc_order_improve {members} {
  global flop_x flop_y neighbour_count
  # nearest flops, from a 4 um grid
  set cell 4.0
  array set grid {}
  foreach flop $members {
    lappend grid([expr {int($flop_x($flop) / $cell)}],[expr {int($flop_y($flop) / $cell)}]) $flop
  }
  foreach flop $members {
    set column [expr {int($flop_x($flop) / $cell)}]
    set row [expr {int($flop_y($flop) / $cell)}]
    for {set reach 1} {$reach <= 16} {incr reach} {
      set found {}
      for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
          if {![info exists grid($i,$j)]} continue
          foreach other $grid($i,$j) {
            if {$other != $flop} {
              lappend found [list [expr {abs($flop_x($other) - $flop_x($flop)) + abs($flop_y($other) - $flop_y($flop))}] $other]
            }
          }
        }
      }
      if {[llength $found] >= $neighbour_count} break
    }
    set near($flop) [lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$neighbour_count - 1}]] {lindex $entry 1}]
  }

  # chain as a linked list between the port ends
  set nodes [list in {*}$members out]
  for {set position 0} {$position < [llength $nodes] - 1} {incr position} {
    set next([lindex $nodes $position]) [lindex $nodes [expr {$position + 1}]]
    set previous([lindex $nodes [expr {$position + 1}]]) [lindex $nodes $position]
  }

  set moves 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set moved 0
    foreach flop $members {
      set segment [list $flop]
      for {set length 1} {$length <= 3} {incr length} {
        if {$length > 1} {
          set tail $next([lindex $segment end])
          if {$tail eq "out"} break
          lappend segment $tail
        }
        set last [lindex $segment end]
        set before $previous($flop)
        set after $next($last)
        set saved [expr {[hoc_order_cost $before $flop] + [hoc_order_cost $last $after] - [hoc_order_cost $before $after]}]
        set best ""
        set best_gain 1e-6
        foreach anchor [concat $near($flop) $near($last)] {
          foreach {left right} [list $anchor $next($anchor) $previous($anchor) $anchor] {
            if {$left in $segment || $right in $segment || ($left eq $before && $right eq $after)} continue
            set gain [expr {$saved - [hoc_order_cost $left $flop] - [hoc_order_cost $last $right] + [hoc_order_cost $left $right]}]
            if {$gain > $best_gain} {
              set best_gain $gain
              set best [list $left $right]
            }
          }
        }
        if {$best ne ""} {
          lassign $best left right
          set next($before) $after
          set previous($after) $before
          set next($left) $flop
          set previous($flop) $left
          set next($last) $right
          set previous($right) $last
          incr moved
          break
        }
      }
    }
    incr moves $moved
    if {!$moved} break
  }
  set order {}
  for {set flop $next(in)} {$flop ne "out"} {set flop $next($flop)} {
    lappend order $flop
  }
  return [list $order $moves]
}

# new order of each chain
set order {}
set summary {}
for {set chain 0} {$chain <= 7} {incr chain} {
  set members [lmap inst [dict get $chains $chain] {set index_of($inst)}]
  set flop_x(in) [lindex [hoc_scan_port_center scan_in\[$chain\]] 0]
  set flop_y(in) [lindex [hoc_scan_port_center scan_in\[$chain\]] 1]
  set flop_x(out) [lindex [hoc_scan_port_center scan_out\[$chain\]] 0]
  set flop_y(out) [lindex [hoc_scan_port_center scan_out\[$chain\]] 1]

  # the chain's part of the clock tree
  array unset tree_children
  array unset tree_flops
  array unset tree_sum_x
  array unset tree_sum_y
  array unset tree_count
  set roots {}
  foreach flop $members {
    set net $flop_leaf($flop)
    lappend tree_flops($net) $flop
    set child ""
    while {$net ne ""} {
      if {![info exists tree_count($net)]} {
        set tree_children($net) {}
        set tree_count($net) 0
        set tree_sum_x($net) 0.0
        set tree_sum_y($net) 0.0
      }
      if {$child ne "" && $child ni $tree_children($net)} {
        lappend tree_children($net) $child
      }
      incr tree_count($net)
      set tree_sum_x($net) [expr {$tree_sum_x($net) + $flop_x($flop)}]
      set tree_sum_y($net) [expr {$tree_sum_y($net) + $flop_y($flop)}]
      if {$clock_parent($net) eq "" && $net ni $roots} {
        lappend roots $net
      }
      set child $net
      set net $clock_parent($net)
    }
  }
  foreach net [array names tree_count] {
    if {![info exists tree_flops($net)]} {
      set tree_flops($net) {}
    }
  }
  if {[llength $roots] != 1} {
    error "chain $chain is clocked from [llength $roots] ports"
  }

  set walked [hoc_order_walk [lindex $roots 0] [list $flop_x(in) $flop_y(in)] [list $flop_x(out) $flop_y(out)]]
  lassign [hoc_order_improve $walked] members moves

  # no synchronizer first stage at the end
  set last [expr {[llength $members] - 1}]
  set position $last
  while {$position >= 0 && [dict exists $first_stages $flop_inst([lindex $members $position])]} {
    incr position -1
  }
  if {$position < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$position != $last} {
    set members [list {*}[lreplace $members $position $position] [lindex $members $position]]
  }
  dict set order $chain [lmap flop $members {set flop_inst($flop)}]

  set stitched [lmap inst [dict get $chains $chain] {set index_of($inst)}]
  dict set summary $chain [list [llength $members] [hoc_order_links $chain $stitched] \
    [hoc_order_links $chain $walked] [hoc_order_links $chain $members] $moves]
  puts "chain $chain: [llength $members] flops put in tree order, $moves moves"
}

# Rewire. Repeaters on the links go unless they also drive other loads, and the port buffers stay.
set repeaters {}
set heads {}
set tails {}
for {set chain 0} {$chain <= 7} {incr chain} {
  set head [[$block findBTerm scan_in\[$chain\]] getNet]
  set loads [$head getITerms]
  if {[llength $loads] == 1 && [hoc_scan_kind [[[lindex $loads 0] getInst] getMaster]] eq "buffer"} {
    set port_buffer [[lindex $loads 0] getInst]
    set head [[hoc_scan_output $port_buffer] getNet]
  } else {
    set port_buffer ""
  }
  dict set heads $chain $head

  set port [$block findBTerm scan_out\[$chain\]]
  set driver [hoc_scan_driver [$port getNet]]
  if {$driver ne "NULL" && [hoc_scan_kind [[$driver getInst] getMaster]] eq "buffer"} {
    set tail [hoc_scan_input [$driver getInst]]
  } else {
    set tail $port
  }
  dict set tails $chain $tail

  foreach load [list {*}[lmap inst [dict get $chains $chain] {$inst findITerm SI}] $tail] {
    set net [$load getNet]
    while {$net ne "NULL" && $net ne $head} {
      set driver [hoc_scan_driver $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[hoc_scan_kind [$inst getMaster]] ni {buffer inverter} || $inst eq $port_buffer} break
      if {$inst ni $repeaters} {
        lappend repeaters $inst
      }
      set net [[hoc_scan_input $inst] getNet]
    }
  }
}

dict for {chain tail} $tails {
  foreach inst [dict get $chains $chain] {
    [$inst findITerm SI] disconnect
  }
  $tail disconnect
}
set removed 0
set kept 0
set left $repeaters
while {[llength $left]} {
  set waiting {}
  foreach inst $left {
    set output [[hoc_scan_output $inst] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$output getBTerms]]} {
      lappend waiting $inst
    } else {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  if {[llength $waiting] == [llength $left]} {
    set kept [llength $waiting]
    break
  }
  set left $waiting
}
puts "link repeaters: $removed removed, $kept kept, since they drive other loads"

dict for {chain members} $order {
  set net [dict get $heads $chain]
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [dict get $tails $chain] connect $net
}

# chains as rewired
for {set chain 0} {$chain <= 7} {incr chain} {
  set expected [dict get $order $chain]
  set walked [hoc_scan_walk $chain [llength $expected]]
  if {$walked ne $expected} {
    error "chain $chain does not follow its new order"
  }
  if {[dict exists $first_stages [lindex $walked end]]} {
    error "chain $chain ends on a synchronizer first stage"
  }
  if {[lsort [dict get $chains $chain]] ne [lsort $walked]} {
    error "chain $chain changed its flops"
  }
}
hoc_scan_write_chains $output_dir/jialing_hoc.scan_chains.csv $order $domain_of

set report [open $output_dir/scan_order.txt w]
puts $report "Links by clock path: same leaf net, other leaf within the $hold_limit ps hold limit, other leaf over it."
puts $report "Wire is flop to flop and port to port, in um."
puts $report ""
puts $report [format "%-6s %6s  %-26s  %-26s  %-26s" chain flops "stitched" "tree walk" "tree walk, shortened"]
puts $report [format "%-6s %6s  %s  %s  %s" "" "" {*}[lrepeat 3 [format "%5s %5s %5s %8s" same within over wire]]]
set totals [lrepeat 12 0]
dict for {chain entry} $summary {
  set figures [concat {*}[lrange $entry 1 3]]
  puts $report [format "%-6d %6d  %5d %5d %5d %8.0f  %5d %5d %5d %8.0f  %5d %5d %5d %8.0f" $chain [lindex $entry 0] {*}$figures]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
}
puts $report [format "%-6s %6d  %5d %5d %5d %8.0f  %5d %5d %5d %8.0f  %5d %5d %5d %8.0f" total [dict size $domain_of] {*}$totals]
puts $report ""
puts $report "link repeaters removed: $removed, kept: $kept"
close $report
puts [exec cat $output_dir/scan_order.txt]

hoc_write
