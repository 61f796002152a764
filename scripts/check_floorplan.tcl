# Floorplan, port, macro, layer and scan targets of jialing_hoc, held against the flow's databases

set root $::env(HOC_ROOT)
set outline_db [expr {[info exists ::env(HOC_OUTLINE_DB)] ? $::env(HOC_OUTLINE_DB) : "$root/build/floorplan/2_1_floorplan.odb"}]
set floorplan_db [expr {[info exists ::env(HOC_FLOORPLAN_DB)] ? $::env(HOC_FLOORPLAN_DB) : "$root/build/floorplan/2_6_scan_swap.odb"}]
set placed_db [expr {[info exists ::env(HOC_PLACED_DB)] ? $::env(HOC_PLACED_DB) : "$root/build/place/jialing_hoc.placed.odb"}]
set report_file [expr {[info exists ::env(HOC_CHECK_REPORT)] ? $::env(HOC_CHECK_REPORT) : "$root/build/flow/check_floorplan.txt"}]

# targets
set target_utilization 53.0
set utilization_tolerance 1.0
set target_aspect 1.4
set notch_width_share 0.40
set notch_height_share 0.45
set share_tolerance 0.01
set macro_halo 1.0
set channel_width 10.0
set channel_tolerance 1.0
set statistics_offset 25.0
set statistics_tolerance 2.0
set flush_tolerance 0.05
set signal_top_layer M7
set supply_pin_layer M9

set results {}
set failures 0

proc record {verdict name detail} {
  global results failures
  lappend results [format "%-4s %-24s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc judge {ok name detail} {
  record [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}

proc open_block {path} {
  if {![file exists $path]} {
    return NULL
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_of {block master} {
  return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

proc box_um {block box} {
  return [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}

# overlap of two boxes in um, strictly inside
proc overlaps {first second} {
  lassign $first ax1 ay1 ax2 ay2
  lassign $second bx1 by1 bx2 by2
  return [expr {$ax2 > $bx1 + 1e-6 && $bx2 > $ax1 + 1e-6 && $ay2 > $by1 + 1e-6 && $by2 > $ay1 + 1e-6}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# The notch is the part of the die that every routing layer obstructs, found from the database itself.
proc find_notch {block} {
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL"} continue
    dict lappend boxes [box_um $block $box] [[$box getTechLayer] getName]
  }
  set routing {}
  foreach layer [[[$block getDataBase] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  dict for {box layers} $boxes {
    if {[llength [lsort -unique $layers]] == [llength $routing]} {
      return $box
    }
  }
  return {}
}

# outline and utilization at the floorplan stage
proc check_outline {block stage} {
  global target_utilization utilization_tolerance target_aspect notch_width_share notch_height_share share_tolerance
  lassign [box_um $block [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
  set width [expr {$die_x2 - $die_x1}]
  set height [expr {$die_y2 - $die_y1}]
  judge [near [expr {$width / $height}] $target_aspect $share_tolerance] outline \
    [format "%s: %.3f x %.3f um, aspect %.3f" $stage $width $height [expr {$width / $height}]]

  set notch [find_notch $block]
  if {![llength $notch]} {
    record FAIL notch "$stage: no obstruction on every routing layer"
    return {}
  }
  lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
  set ok [expr {[near $notch_x2 $die_x2 0.001] && [near $notch_y2 $die_y2 0.001] && \
                [near [expr {($notch_x2 - $notch_x1) / $width}] $notch_width_share $share_tolerance] && \
                [near [expr {($notch_y2 - $notch_y1) / $height}] $notch_height_share $share_tolerance]}]
  judge $ok notch [format "%s: %.3f x %.3f um from (%.3f, %.3f), northeast, every routing layer obstructed" \
                     $stage [expr {$notch_x2 - $notch_x1}] [expr {$notch_y2 - $notch_y1}] $notch_x1 $notch_y1]

  # core L: the core less the notch and the core's margin around it
  lassign [box_um $block [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set margin [expr {$core_x1 - $die_x1}]
  set l_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - ($core_x2 - $notch_x1 + $margin) * ($core_y2 - $notch_y1 + $margin)}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_of $block $master]}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + [area_of $block $master]}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
  if {$stage eq "outline"} {
    judge [near $utilization $target_utilization $utilization_tolerance] utilization \
      [format "%s: %.1f%% of the %.1f um2 L (cells %.1f, macros %.1f um2), target %.0f%%" \
         $stage $utilization $l_area $cell_area $macro_area $target_utilization]
  } else {
    record INFO utilization [format "%s: %.1f%% of the %.1f um2 L (cells %.1f, macros %.1f um2)" \
                               $stage $utilization $l_area $cell_area $macro_area]
  }
  return [list $notch_x1 $notch_y1 $notch_x2 $notch_y2 $margin]
}

# nothing of ours inside the notch or its margin, but the output pins that touch it
proc check_notch_empty {block notch stage} {
  lassign $notch notch_x1 notch_y1 notch_x2 notch_y2 margin
  set keep_out [list [expr {$notch_x1 - $margin}] [expr {$notch_y1 - $margin}] $notch_x2 $notch_y2]
  set cells 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    if {[overlaps [box_um $block [$inst getBBox]] $keep_out]} {
      incr cells
    }
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [box_um $block [$row getBBox]] $keep_out]} {
      incr rows
    }
  }
  set pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps [box_um $block $box] [list $notch_x1 $notch_y1 $notch_x2 $notch_y2]]} {
          incr pins
        }
      }
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && ![overlaps [box_um $block [$blockage getBBox]] $keep_out]} continue
    lassign [box_um $block [$blockage getBBox]] x1 y1 x2 y2
    if {$x1 <= [lindex $keep_out 0] + 1e-6 && $y1 <= [lindex $keep_out 1] + 1e-6 && $x2 >= $notch_x2 - 1e-6 && $y2 >= $notch_y2 - 1e-6} {
      set blocked 1
    }
  }
  judge [expr {!$cells && !$rows && !$pins && $blocked}] notch_empty \
    "$stage: $cells cells, $rows rows, $pins pins inside, placement blockage [expr {$blocked ? {present} : {missing}}]"
}

# SRAM positions, orientations and keep-outs
proc check_macros {block stage} {
  global macro_halo channel_width channel_tolerance statistics_offset statistics_tolerance flush_tolerance
  lassign [box_um $block [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set line_buffer {}
  set statistics {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { lappend line_buffer [list [um $block [[$inst getBBox] xMin]] $inst] }
      fakeram_256x64 { lappend statistics $inst }
    }
  }
  if {[llength $line_buffer] != 4 || [llength $statistics] != 1} {
    record FAIL macros "$stage: [llength $line_buffer] line buffer and [llength $statistics] statistics SRAMs"
    return
  }
  set line_buffer [lmap entry [lsort -real -index 0 $line_buffer] {lindex $entry 1}]

  # two pairs, pins facing their channel, read data at the top, flush southwest
  set orients [lmap inst $line_buffer {$inst getOrient}]
  set boxes [lmap inst $line_buffer {box_um $block [$inst getBBox]}]
  set ok [expr {$orients eq {R180 MX R180 MX}}]
  set details "orientations $orients"
  set gaps {}
  for {set index 1} {$index < 4} {incr index} {
    lappend gaps [format %.2f [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 2]}]]
  }
  if {![near [lindex $gaps 0] $channel_width $channel_tolerance] || ![near [lindex $gaps 2] $channel_width $channel_tolerance] || [lindex $gaps 1] > $channel_tolerance} {
    set ok 0
  }
  append details ", gaps $gaps um"
  if {![near [lindex $boxes 0 0] $core_x1 $flush_tolerance]} {
    set ok 0
  }
  foreach box $boxes {
    if {![near [lindex $box 1] $core_y1 $flush_tolerance]} {
      set ok 0
    }
  }
  append details [format ", west at %.3f, south at %.3f" [lindex $boxes 0 0] [lindex $boxes 0 1]]
  set facing {}
  foreach inst $line_buffer box $boxes {
    set clk [box_um $block [[$inst findITerm clk] getBBox]]
    set read [box_um $block [[$inst findITerm "rd_out\[0\]"] getBBox]]
    set side [expr {[near [lindex $clk 0] [lindex $box 0] 0.05] ? "west" : ([near [lindex $clk 2] [lindex $box 2] 0.05] ? "east" : "other")}]
    lappend facing $side
    if {[lindex $read 1] < ([lindex $box 1] + [lindex $box 3]) / 2} {
      set ok 0
      append details ", [$inst getName] reads at the bottom"
    }
  }
  if {$facing ne {east west east west}} {
    set ok 0
  }
  append details ", pins face $facing"
  judge $ok line_buffer "$stage: $details"

  set inst [lindex $statistics 0]
  set box [box_um $block [$inst getBBox]]
  set clk [box_um $block [[$inst findITerm clk] getBBox]]
  set ok [expr {[near [lindex $box 3] $core_y2 $flush_tolerance] && \
                [near [expr {[lindex $box 0] - $core_x1}] $statistics_offset $statistics_tolerance] && \
                [$inst getOrient] in {R0 MY} && [near [lindex $clk 2] [lindex $box 2] 0.05]}]
  judge $ok statistics_sram [format "%s: %s at (%.3f, %.3f), %.2f um from the west core edge, north edge at %.3f of %.3f, pins on the %s side" \
                               $stage [$inst getOrient] [lindex $box 0] [lindex $box 1] [expr {[lindex $box 0] - $core_x1}] \
                               [lindex $box 3] $core_y2 [expr {[near [lindex $clk 2] [lindex $box 2] 0.05] ? "east" : "other"}]]

  # keep-outs: no row and no cell within the halo, fixed status
  set macros [concat $line_buffer $statistics]
  set rows 0
  set cells 0
  set loose 0
  foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      incr loose
    }
    lassign [box_um $block [$inst getBBox]] x1 y1 x2 y2
    set halo [list [expr {$x1 - $macro_halo + 0.01}] [expr {$y1 - $macro_halo + 0.01}] [expr {$x2 + $macro_halo - 0.01}] [expr {$y2 + $macro_halo - 0.01}]]
    foreach row [$block getRows] {
      if {[overlaps [box_um $block [$row getBBox]] $halo]} {
        incr rows
      }
    }
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || [$other getPlacementStatus] in {NONE UNPLACED}} continue
      if {[overlaps [box_um $block [$other getBBox]] $halo]} {
        incr cells
      }
    }
  }
  judge [expr {!$rows && !$cells && !$loose}] macro_keepout \
    "$stage: $macro_halo um halo, $rows rows and $cells cells inside, $loose macros not fixed"
}

# side of a port's pin: west, south, notch_west, notch_south or other
proc pin_side {block box notch} {
  lassign [box_um $block [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
  lassign $box x1 y1 x2 y2
  lassign $notch notch_x1 notch_y1
  if {[near $x1 $die_x1 0.001]} { return west }
  if {[near $y1 $die_y1 0.001]} { return south }
  if {[near $x2 $notch_x1 0.001] && $y1 >= $notch_y1} { return notch_west }
  if {[near $y2 $notch_y1 0.001] && $x1 >= $notch_x1} { return notch_south }
  return other
}

proc check_pins {block notch stage order_file} {
  set line_buffer_top 0.0
  set line_buffer_east 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set line_buffer_top [expr {max($line_buffer_top, [um $block [[$inst getBBox] yMax]])}]
      set line_buffer_east [expr {max($line_buffer_east, [um $block [[$inst getBBox] xMax]])}]
    }
  }
  set wrong {}
  set counts {}
  set positions {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [box_um $block [[lindex $bpins 0] getBBox]]
    set side [pin_side $block $box $notch]
    dict set positions $name $box
    switch -glob -- $name {
      s_gfx_* { set expected south }
      m_video_* { set expected notch }
      default { set expected west }
    }
    dict incr counts $side
    set ok [expr {$side eq $expected || ($expected eq "notch" && [string match notch_* $side])}]
    if {$ok && $side eq "west" && [lindex $box 1] < $line_buffer_top} {
      set ok 0
    }
    if {$ok && $side eq "south" && [lindex $box 0] < $line_buffer_east} {
      set ok 0
    }
    if {!$ok} {
      lappend wrong [format "%s on %s at (%.3f, %.3f)" $name $side [lindex $box 0] [lindex $box 1]]
    }
  }
  judge [expr {![llength $wrong]}] pin_sides "$stage: [dict get $counts] [lrange $wrong 0 5]"

  # The notch pins follow the hand-off order, south down the notch's west edge, then east.
  if {![file exists $order_file]} {
    record FAIL pin_order "$stage: no $order_file"
    return
  }
  set handle [open $order_file]
  set previous {}
  set bad {}
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "order,*" $line]} continue
    lassign [split $line ,] index name edge
    incr count
    if {![dict exists $positions $name]} {
      lappend bad "$name missing"
      continue
    }
    set box [dict get $positions $name]
    set side [pin_side $block $box $notch]
    set place [expr {$side eq "notch_west" ? -[lindex $box 1] : ($side eq "notch_south" ? 1000.0 + [lindex $box 0] : "")}]
    if {$side ne $edge || $place eq ""} {
      lappend bad "$name on $side, listed on $edge"
      continue
    }
    if {$previous ne "" && $place <= $previous} {
      lappend bad "$name out of order"
    }
    set previous $place
  }
  close $handle
  judge [expr {![llength $bad] && $count == 40}] pin_order "$stage: $count pins in the hand-off order [lrange $bad 0 5]"
}

proc check_layers {block stage} {
  global signal_top_layer supply_pin_layer
  set top [$block getMaxRoutingLayer]
  set tech [[$block getDataBase] getTech]
  set top_name [expr {$top > 0 ? [[$tech findRoutingLayer $top] getName] : "unset"}]
  set high {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $signal_top_layer] getRoutingLevel]} {
        lappend high [$net getName]
        break
      }
    }
  }
  set supply_layers {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend supply_layers "$name:none"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers $name:[[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  set ok [expr {$top_name eq $signal_top_layer && ![llength $high] && $supply_layers eq [list VDD:$supply_pin_layer VSS:$supply_pin_layer]}]
  judge $ok routing_layers "$stage: signal top layer $top_name, [llength $high] signal nets above $signal_top_layer, supply pins $supply_layers"

  # The flow's own setting, as the stages apply it
  global root
  set handle [open $root/flow/scripts/common.tcl]
  set text [read $handle]
  close $handle
  judge [regexp -line "^\\s*set_routing_layers -signal M\[0-9\]+-$signal_top_layer -clock M\[0-9\]+-$signal_top_layer\\s*$" $text] \
    layer_setting "flow/scripts/common.tcl: set_routing_layers ends at $signal_top_layer"
}

# every flop a scan flop with its enable on scan_en
proc check_scan {block stage} {
  set plain 0
  set scan 0
  set enables_wrong 0
  set unstitched 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQ* $master]} {
      incr plain
    }
    if {![string match SDFH* $master]} continue
    # spare flops keep their scan pins tied
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    incr scan
    if {![driven_by_port [[$inst findITerm SE] getNet] scan_en]} {
      incr enables_wrong
    }
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      incr unstitched
    }
  }
  judge [expr {!$plain && $scan && !$enables_wrong}] scan_flops \
    "$stage: $scan SDFH, $plain DFFHQ left, $enables_wrong scan enables not from scan_en, $spares spare SDFH apart"
  if {$unstitched} {
    record NOTE scan_chains "$stage: $unstitched of $scan scan inputs still on their own output; chains not stitched, not judged"
  } else {
    record INFO scan_chains "$stage: every scan input comes from another flop or a port"
  }
}

# Through buffers only. The repaired scan enable runs through up to about 25 of them.
proc driven_by_port {net port} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Utilization is judged on the synthesized cells, before taps and scan flops are added.
set block [open_block $outline_db]
if {$block eq "NULL"} {
  record FAIL database "no floorplan database $outline_db"
} else {
  check_outline $block outline
}

# floorplan stage, with ports, macros, grid, taps and scan flops
set block [open_block $floorplan_db]
if {$block eq "NULL"} {
  record FAIL database "no floorplan database $floorplan_db"
} else {
  set notch [check_outline $block floorplan]
  if {[llength $notch]} {
    check_notch_empty $block $notch floorplan
    check_pins $block $notch floorplan [file dirname $floorplan_db]/jialing_hoc.m_video_order.csv
  }
  check_macros $block floorplan
  check_scan $block floorplan
}

# placed design
if {[set block [open_block $placed_db]] eq "NULL"} {
  record FAIL database "no placed database $placed_db"
} else {
  set notch [check_outline $block placed]
  if {[llength $notch]} {
    check_notch_empty $block $notch placed
    check_pins $block $notch placed [file dirname $floorplan_db]/jialing_hoc.m_video_order.csv
  }
  check_macros $block placed
  check_layers $block placed
  check_scan $block placed
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
foreach line $results {
  puts $line
  puts $handle $line
}
set verdict [expr {$failures ? "FAIL ($failures)" : "PASS"}]
puts "check_floorplan: $verdict"
puts $handle "check_floorplan: $verdict"
close $handle
if {$failures} {
  exit 1
}
