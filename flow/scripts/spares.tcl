# Spare-cell islands of jialing_hoc, after global placement
#
# The spares are placed FIRM on legal sites, so that every later legalization keeps each island in
# one piece. Gates, tie cells and tie nets are dont_touch, so that no repair resizes, buffers or
# removes them. The flops stay free of dont_touch, since the tree builder stops on such a flop, and
# hang on their domain's port net. The tree stage takes the fabric_clk flops onto that domain's tree
# through the tree builder, and gives each island's core_clk flops a clock buffer on a leaf.
source $::env(HOC_ROOT)/flow/scripts/common.tcl
source $::env(HOC_ROOT)/flow/scripts/scan_common.tcl
hoc_load
set block [hoc_block]
set db [ord::get_db]

# One unit of the mix: class, master, count. The sizes are those that the block's own repairs and
# logic use most at release 1.0.1 (run P18): BUFx2 for hold and placement buffers, BUFx4f for the
# scan-enable tree, INVx1 and INVx2, the x1 NAND2, NOR2, AOI21, OAI21 and AO22, the x2 AND2, OR2,
# XOR2 and XNOR2 (the smaller XOR2x1 is wider). The gates are RVT, the flavour most of the block's
# simple gates take; the flops are the block's only flop, SDFHx1 in LVT, whose scan pins are tied.
# A 2:1 mux is an AO22 with an inverter on its select (Y = A & ~S | B & S).
set spare_unit {
  inv   INVx1_ASAP7_75t_R 2
  inv   INVx2_ASAP7_75t_R 1
  buf   BUFx2_ASAP7_75t_R 2
  buf   BUFx4f_ASAP7_75t_R 1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R 2
  and2  AND2x2_ASAP7_75t_R 1
  or2   OR2x2_ASAP7_75t_R 1
  xor2  XOR2x2_ASAP7_75t_R 1
  xnor2 XNOR2x2_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  flop  SDFHx1_ASAP7_75t_L 2
}
# The tie cells are RVT, so that the placement stage's tie fan-out repair, which splits the LVT tie
# cells of the logic, leaves them alone.
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_high_master TIEHIx1_ASAP7_75t_R

# 1.5% of the routed block's standard-cell area at release 1.0.1 (11,415 um2, run P18)
set spare_area_target 170.0
# A cell lies at most this far from an island's centre, which leaves room for the island's own
# extent and legalization within the 30 um aimed at.
set cover_radius 24.0
# Cover grid and logic bins, um
set candidate_step 2.0
set bin_size 2.0
# Islands keep clear of the SRAMs by their halo and more, and out of channels: gaps under 20 um
# between SRAMs or between an SRAM and the core's edge.
set macro_clearance 4.0
set channel_width 20.0
# Spare cells stand one site apart.
set cell_gap 1

proc hoc_master_area {master} {
  return [expr {[hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "instance [$inst getName] already takes the spares' prefix"
  }
}

# unit area
set unit_area 0.0
foreach {class name count} $spare_unit {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  set unit_area [expr {$unit_area + $count * [hoc_master_area $master]}]
}
set tie_area [expr {[hoc_master_area [$db findMaster $tie_low_master]] + [hoc_master_area [$db findMaster $tie_high_master]]}]

# keep-out rectangles in um: SRAMs with clearance, channels, the notch
set core [$block getCoreArea]
set core_box [list [hoc_um [$core xMin]] [hoc_um [$core yMin]] [hoc_um [$core xMax]] [hoc_um [$core yMax]]]
set keep_out [list [hoc_notch]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [hoc_um [$box xMin]] [hoc_um [$box yMin]] [hoc_um [$box xMax]] [hoc_um [$box yMax]]]
  }
}
proc hoc_grow {box by} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]]
}
foreach box $macros {
  lappend keep_out [hoc_grow $box $macro_clearance]
}
set channels {}
foreach a $macros {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $macros {
    lassign $b bx1 by1 bx2 by2
    # b east of a, overlapping in y
    if {$bx1 >= $ax2 && $bx1 - $ax2 < $channel_width && min($ay2, $by2) > max($ay1, $by1)} {
      lappend channels [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
    }
    # b north of a, overlapping in x
    if {$by1 >= $ay2 && $by1 - $ay2 < $channel_width && min($ax2, $bx2) > max($ax1, $bx1)} {
      lappend channels [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
    }
  }
  lassign $core_box cx1 cy1 cx2 cy2
  if {$ax1 > $cx1 && $ax1 - $cx1 < $channel_width} { lappend channels [list $cx1 $ay1 $ax1 $ay2] }
  if {$ay1 > $cy1 && $ay1 - $cy1 < $channel_width} { lappend channels [list $ax1 $cy1 $ax2 $ay1] }
  if {$ax2 < $cx2 && $cx2 - $ax2 < $channel_width} { lappend channels [list $ax2 $ay1 $cx2 $ay2] }
  if {$ay2 < $cy2 && $cy2 - $ay2 < $channel_width} { lappend channels [list $ax1 $ay2 $ax2 $cy2] }
}
foreach box $channels {
  lappend keep_out [hoc_grow $box $macro_clearance]
  puts [format "channel kept out: (%.1f, %.1f) to (%.1f, %.1f)" {*}$box]
}

proc hoc_overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      return 1
    }
  }
  return 0
}

# logic bins: area of the movable cells at their global placement
set bins_x [expr {int(ceil([lindex $core_box 2] / $bin_size))}]
set bins_y [expr {int(ceil([lindex $core_box 3] / $bin_size))}]
array set bin_area {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set x [hoc_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [hoc_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set key [expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]
  set area [hoc_master_area $master]
  if {[info exists bin_area($key)]} {
    set bin_area($key) [expr {$bin_area($key) + $area}]
  } else {
    set bin_area($key) $area
  }
  set logic_area [expr {$logic_area + $area}]
}
puts [format "logic at global placement: %.1f um2 in %d bins of %.0f um" $logic_area [array size bin_area] $bin_size]

# Each signal port gets a buffer beside its pin in the design repair after this stage, so each pin
# counts as a buffer's area of logic, taken onto the core's edge. Without them the islands missed the
# output buffer in the die's south-east corner by 0.6 to 2.3 um of the 30 aimed at (run P26).
set port_area [hoc_master_area [$db findMaster BUFx2_ASAP7_75t_L]]
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {min(max([hoc_um [expr {([$box xMin] + [$box xMax]) / 2}]], [lindex $core_box 0]), [lindex $core_box 2] - 0.01)}]
    set y [expr {min(max([hoc_um [expr {([$box yMin] + [$box yMax]) / 2}]], [lindex $core_box 1]), [lindex $core_box 3] - 0.01)}]
    set key [expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]
    if {[info exists bin_area($key)]} {
      set bin_area($key) [expr {$bin_area($key) + $port_area}]
    } else {
      set bin_area($key) $port_area
    }
    set logic_area [expr {$logic_area + $port_area}]
    incr port_count
  }
}
puts [format "port pins counted as logic: %d, %.3f um2 each" $port_count $port_area]

# candidate centres: the island's window (at most 6 x 4 um) lies on rows, clear of every keep-out
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [hoc_um [$box xMin]] [hoc_um [$box yMin]] [hoc_um [$box xMax]] [hoc_um [$box yMax]] $row]
}
proc hoc_on_rows {x y} {
  global rows
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}
set window_x 3.0
set window_y 2.0
set candidates {}
for {set x [expr {[lindex $core_box 0] + $window_x}]} {$x <= [lindex $core_box 2] - $window_x} {set x [expr {$x + $candidate_step}]} {
  for {set y [expr {[lindex $core_box 1] + $window_y}]} {$y <= [lindex $core_box 3] - $window_y} {set y [expr {$y + $candidate_step}]} {
    set window [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
    if {[hoc_overlaps $window $keep_out]} continue
    set corners_on 1
    foreach {px py} [list [lindex $window 0] [lindex $window 1] [lindex $window 2] [lindex $window 1] \
                       [lindex $window 0] [lindex $window 3] [lindex $window 2] [lindex $window 3] $x $y] {
      if {![hoc_on_rows $px $py]} {
        set corners_on 0
        break
      }
    }
    if {$corners_on} {
      lappend candidates [list $x $y]
    }
  }
}
puts "island centres possible: [llength $candidates]"

# bins each candidate covers
set radius_bins [expr {int(ceil($cover_radius / $bin_size))}]
set cover {}
array set coverable {}
foreach candidate $candidates {
  lassign $candidate x y
  set bx [expr {int($x / $bin_size)}]
  set by [expr {int($y / $bin_size)}]
  set keys {}
  for {set i [expr {$bx - $radius_bins}]} {$i <= $bx + $radius_bins} {incr i} {
    for {set j [expr {$by - $radius_bins}]} {$j <= $by + $radius_bins} {incr j} {
      if {![info exists bin_area($i,$j)]} continue
      set dx [expr {($i + 0.5) * $bin_size - $x}]
      set dy [expr {($j + 0.5) * $bin_size - $y}]
      if {hypot($dx, $dy) <= $cover_radius} {
        lappend keys $i,$j
        set coverable($i,$j) 1
      }
    }
  }
  lappend cover $keys
}
set uncoverable 0.0
foreach key [array names bin_area] {
  if {![info exists coverable($key)]} {
    set uncoverable [expr {$uncoverable + $bin_area($key)}]
  }
}
puts [format "logic beyond %.0f um of every possible island (channels): %.1f um2" $cover_radius $uncoverable]

# greedy cover: the centre that covers most uncovered logic, until no coverable logic is left
proc hoc_cover {chosen} {
  global cover candidates bin_area coverable
  array set covered {}
  foreach index $chosen {
    foreach key [lindex $cover $index] {
      set covered($key) 1
    }
  }
  set gains {}
  array set bin_candidates {}
  set index 0
  foreach keys $cover {
    set gain 0.0
    foreach key $keys {
      lappend bin_candidates($key) $index
      if {![info exists covered($key)]} {
        set gain [expr {$gain + $bin_area($key)}]
      }
    }
    lappend gains $gain
    incr index
  }
  while 1 {
    set best -1
    set best_gain 1e-9
    set index 0
    foreach gain $gains {
      if {$gain > $best_gain} {
        set best_gain $gain
        set best $index
      }
      incr index
    }
    if {$best < 0} break
    lappend chosen $best
    foreach key [lindex $cover $best] {
      if {[info exists covered($key)]} continue
      set covered($key) 1
      foreach other $bin_candidates($key) {
        lset gains $other [expr {[lindex $gains $other] - $bin_area($key)}]
      }
    }
  }
  return $chosen
}

proc hoc_nearest {x y points} {
  set nearest 0
  set nearest_distance 1e9
  set index 0
  foreach point $points {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $index
    }
    incr index
  }
  return [list $nearest $nearest_distance]
}

# Lloyd's steps then spread the islands: each moves to the centre of the logic nearest it (the nearest
# possible centre to that), and the cover is completed again.
set chosen [hoc_cover {}]
puts "islands from the greedy cover: [llength $chosen]"
for {set step 0} {$step < 6} {incr step} {
  set points [lmap index $chosen {lindex $candidates $index}]
  set sums [lrepeat [llength $chosen] {0.0 0.0 0.0}]
  foreach key [array names bin_area] {
    lassign [split $key ,] i j
    set x [expr {($i + 0.5) * $bin_size}]
    set y [expr {($j + 0.5) * $bin_size}]
    set nearest [lindex [hoc_nearest $x $y $points] 0]
    lassign [lindex $sums $nearest] sx sy sa
    set area $bin_area($key)
    lset sums $nearest [list [expr {$sx + $x * $area}] [expr {$sy + $y * $area}] [expr {$sa + $area}]]
  }
  set moved {}
  foreach sum $sums index $chosen {
    lassign $sum sx sy sa
    if {$sa <= 0} {
      set target [lindex $candidates $index]
    } else {
      set target [list [expr {$sx / $sa}] [expr {$sy / $sa}]]
    }
    set nearest [lindex [hoc_nearest {*}$target $candidates] 0]
    if {$nearest ni $moved} {
      lappend moved $nearest
    }
  }
  set chosen [hoc_cover $moved]
  puts "islands after step [expr {$step + 1}]: [llength $chosen]"
}

# islands that others cover go
set count [dict create]
foreach index $chosen {
  foreach key [lindex $cover $index] {
    dict incr count $key
  }
}
set kept {}
foreach index $chosen {
  set needed 0
  foreach key [lindex $cover $index] {
    if {[dict get $count $key] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $index
  } else {
    foreach key [lindex $cover $index] {
      dict incr count $key -1
    }
  }
}
puts "islands kept: [llength $kept]"
set islands [lmap index $kept {lindex $candidates $index}]

# islands named from south-west to north-east
set islands [lsort -real -index 0 [lsort -real -index 1 $islands]]
set islands [lsort -command {apply {{a b} {
  set ya [expr {round([lindex $a 1])}]
  set yb [expr {round([lindex $b 1])}]
  if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
  return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : ([lindex $a 0] > [lindex $b 0] ? 1 : 0)}]
}}} $islands]
set island_count [llength $islands]

# logic nearest each island
set weights [lrepeat $island_count 0.0]
foreach key [array names bin_area] {
  lassign [split $key ,] i j
  set x [expr {($i + 0.5) * $bin_size}]
  set y [expr {($j + 0.5) * $bin_size}]
  set nearest 0
  set nearest_distance 1e9
  set index 0
  foreach island $islands {
    set distance [expr {hypot($x - [lindex $island 0], $y - [lindex $island 1])}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $index
    }
    incr index
  }
  lset weights $nearest [expr {[lindex $weights $nearest] + $bin_area($key)}]
}

# units: every island one, the rest by largest remainder in proportion to its logic
set total_units [expr {int(floor(($spare_area_target - $island_count * $tie_area) / $unit_area))}]
if {$total_units < $island_count} {
  error "$total_units units of spares for $island_count islands"
}
set units [lrepeat $island_count 1]
set left [expr {$total_units - $island_count}]
set shares {}
set given 0
set index 0
foreach weight $weights {
  set share [expr {$left * $weight / $logic_area}]
  lset units $index [expr {1 + int(floor($share))}]
  incr given [expr {int(floor($share))}]
  lappend shares [list $index [expr {$share - floor($share)}]]
  incr index
}
foreach entry [lsort -real -decreasing -index 1 $shares] {
  if {$given >= $left} break
  set index [lindex $entry 0]
  lset units $index [expr {[lindex $units $index] + 1}]
  incr given
}

# clock domain of each island: that of most flops nearest it. The island nearest the fabric
# domain's flops (the register bridge and the bus slave) takes fabric_clk whatever the count.
set domain_counts [lrepeat $island_count {}]
set fabric_x 0.0
set fabric_y 0.0
set fabric_count 0
dict for {port members} [hoc_scan_flops] {
  foreach member $members {
    lassign $member fx fy inst
    set x $fx
    set y $fy
    if {$port eq "fabric_clk"} {
      set fabric_x [expr {$fabric_x + $x}]
      set fabric_y [expr {$fabric_y + $y}]
      incr fabric_count
    }
    set nearest 0
    set nearest_distance 1e9
    set index 0
    foreach island $islands {
      set distance [expr {hypot($x - [lindex $island 0], $y - [lindex $island 1])}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $index
      }
      incr index
    }
    set counts [lindex $domain_counts $nearest]
    dict incr counts $port
    lset domain_counts $nearest $counts
  }
}
set domains {}
foreach counts $domain_counts {
  set domain core_clk
  if {[dict exists $counts fabric_clk] && (![dict exists $counts core_clk] || \
        [dict get $counts fabric_clk] > [dict get $counts core_clk])} {
    set domain fabric_clk
  }
  lappend domains $domain
}
if {!$fabric_count} {
  error "no fabric_clk flops found"
}
set fabric_x [expr {$fabric_x / $fabric_count}]
set fabric_y [expr {$fabric_y / $fabric_count}]
set nearest 0
set nearest_distance 1e9
set index 0
foreach island $islands {
  set distance [expr {hypot($fabric_x - [lindex $island 0], $fabric_y - [lindex $island 1])}]
  if {$distance < $nearest_distance} {
    set nearest_distance $distance
    set nearest $index
  }
  incr index
}
lset domains $nearest fabric_clk
puts [format "fabric_clk flops' centre (%.1f, %.1f); island %d, %.1f um from it, takes fabric_clk" \
        $fabric_x $fabric_y $nearest $nearest_distance]

# placement: each island's cells round its centre, row by row, on free sites
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# fixed cells by row y, for a quick look-up
array set fixed_by_y {}
foreach box $fixed_boxes {
  lappend fixed_by_y([lindex $box 1]) $box
}
array set taken_by_y {}

proc hoc_site_free {x1 y x2} {
  global fixed_by_y taken_by_y
  foreach list {fixed_by_y taken_by_y} {
    upvar #0 $list boxes
    if {![info exists boxes($y)]} continue
    foreach box $boxes($y) {
      if {$x1 < [lindex $box 2] && [lindex $box 0] < $x2} {
        return 0
      }
    }
  }
  return 1
}

# Places the master on the free sites nearest (x, y) in dbu, within the rows near y: returns
# {x y orient}
proc hoc_spare_site {master cx cy} {
  global rows keep_out taken_by_y cell_gap
  set width [$master getWidth]
  set best ""
  set best_cost 1e18
  set near_y [hoc_um $cy]
  foreach row $rows {
    if {abs([lindex $row 1] - $near_y) > 3.5} continue
    set db_row [lindex $row 4]
    set box [$db_row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $cy) > [hoc_to_dbu 3.0]} continue
    set site_width [[$db_row getSite] getWidth]
    set origin_x [$box xMin]
    set pad [expr {$cell_gap * $site_width}]
    # sites in the row near cx
    set first [expr {max(0, int(($cx - [hoc_to_dbu 5.0] - $origin_x) / $site_width))}]
    set last [expr {int(($cx + [hoc_to_dbu 5.0] - $origin_x) / $site_width)}]
    for {set site $first} {$site <= $last} {incr site} {
      set x [expr {$origin_x + $site * $site_width}]
      if {$x + $width > [$box xMax]} break
      set cost [expr {abs($x + $width / 2 - $cx) + 2 * abs($row_y + [$box dy] / 2 - $cy)}]
      if {$cost >= $best_cost} continue
      set um_box [list [hoc_um $x] [hoc_um $row_y] [hoc_um [expr {$x + $width}]] [hoc_um [$box yMax]]]
      if {[hoc_overlaps $um_box $keep_out]} continue
      if {![hoc_site_free [expr {$x - $pad}] $row_y [expr {$x + $width + $pad}]]} continue
      set best [list $x $row_y [$db_row getOrient]]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free site for [$master getName] near ([hoc_um $cx], [hoc_um $cy])"
  }
  lassign $best x y orient
  lappend taken_by_y($y) [list $x $y [expr {$x + $width}]]
  return $best
}

proc hoc_spare_create {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [hoc_block] $master $name]
  lassign [hoc_spare_site $master $x $y] px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus FIRM
  return $inst
}

proc hoc_spare_net {name} {
  if {[[hoc_block] findNet $name] ne "NULL" || [[hoc_block] findInst $name] ne "NULL"} {
    error "spare net $name would take an existing name"
  }
  return [odb::dbNet_create [hoc_block] $name]
}

set plan [open $::env(HOC_SPARE_PLAN) w]
puts $plan "# Spare plan of jialing_hoc, written by flow/scripts/spares.tcl after global placement"
puts $plan "instance,master,class,island,clock"
set clock_nets [dict create core_clk [[$block findBTerm core_clk] getNet] fabric_clk [[$block findBTerm fabric_clk] getNet]]
set spare_count 0
set spare_area 0.0
set untouchable {}
set summary {}
for {set island 0} {$island < $island_count} {incr island} {
  lassign [lindex $islands $island] x y
  set cx [hoc_to_dbu $x]
  set cy [hoc_to_dbu $y]
  set prefix [format spare_i%02d $island]
  set domain [lindex $domains $island]
  set count [lindex $units $island]
  # the widest cells first, so that the island packs round its centre
  set cells {}
  foreach {class name number} $spare_unit {
    for {set k 0} {$k < $number * $count} {incr k} {
      lappend cells [list $class $name [[$db findMaster $name] getWidth]]
    }
  }
  lappend cells [list tielo $tie_low_master 0] [list tiehi $tie_high_master 0]
  set cells [lsort -integer -decreasing -index 2 $cells]
  set low_net [hoc_spare_net ${prefix}_lo]
  set high_net [hoc_spare_net ${prefix}_hi]
  array unset serial
  set loads 0
  foreach cell $cells {
    lassign $cell class name
    switch $class {
      tielo { set inst_name ${prefix}_tielo }
      tiehi { set inst_name ${prefix}_tiehi }
      default {
        incr serial($class)
        set inst_name ${prefix}_${class}_$serial($class)
      }
    }
    set inst [hoc_spare_create $inst_name $name $cx $cy]
    set clock ""
    switch $class {
      tielo {
        [$inst findITerm L] connect $low_net
      }
      tiehi {
        [$inst findITerm H] connect $high_net
      }
      flop {
        set clock $domain
        [$inst findITerm CLK] connect [dict get $clock_nets $domain]
        foreach pin {D SI SE} {
          [$inst findITerm $pin] connect $low_net
          incr loads
        }
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low_net
            incr loads
          }
        }
      }
    }
    if {$class ne "flop"} {
      lappend untouchable $inst
    }
    incr spare_count
    set spare_area [expr {$spare_area + [hoc_master_area [$inst getMaster]]}]
    puts $plan "$inst_name,$name,$class,$island,$clock"
  }
  lappend untouchable $low_net $high_net
  puts [format "island %2d at (%6.1f, %6.1f): %d units, %s, logic %.0f um2, %d tied inputs" \
          $island $x $y $count $domain [lindex $weights $island] $loads]
}
close $plan
puts [format "spares: %d islands, %d units of %.2f um2, %d cells, %.1f um2 (%.2f%% of the logic at global placement)" \
        $island_count $total_units $unit_area $spare_count $spare_area [expr {100 * $spare_area / $logic_area}]]

# Supplies first, since global_connect skips dont_touch cells. The tie nets are dont_touch as well,
# so that no repair buffers or splits them.
hoc_global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
hoc_check_supplies floorplan
hoc_write
