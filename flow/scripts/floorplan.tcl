# L-shaped outline of jialing_hoc
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load
set block [hoc_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# The outline was fixed at RTL freeze, where cells and macros filled 53% of the core's L: a 1.4:1
# rectangle of 234.36 x 167.4 um less its northeast 40% x 45%, with the core 1.08 um (four rows)
# inside it, along the notch too, so that no rail or cell reaches the outline. The height is an even
# row count, so that every row pair shares its rails.
set width 234.36
set height 167.4
set margin 1.08
set row_height 0.270
set site_width 0.054
set notch_width [expr {round(0.40 * $width / $site_width) * $site_width}]
set notch_height [expr {round(0.45 * $height / $row_height) * $row_height}]
set notch_x1 [expr {$width - $notch_width}]
set notch_y1 [expr {$height - $notch_height}]
set l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $notch_width * $notch_height}]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $hoc_platform/openRoad/make_tracks.tcl
hoc_set_layers

foreach {name value} [list width $width height $height margin $margin notch_x1 $notch_x1 notch_y1 $notch_y1 \
                        notch_x2 $width notch_y2 $height l_area $l_area cell_area $cell_area macro_area $macro_area] {
  hoc_set_figure $name $value
}

# The encoder's notch gets no wires. Our core keeps its margin from it, where only the output pins lie.
set x1 [hoc_to_dbu $notch_x1]
set y1 [hoc_to_dbu $notch_y1]
set x2 [hoc_to_dbu $width]
set y2 [hoc_to_dbu $height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}
set x1 [hoc_to_dbu [expr {$notch_x1 - $margin}]]
set y1 [hoc_to_dbu [expr {$notch_y1 - $margin}]]
odb::dbBlockage_create $block $x1 $y1 $x2 $y2

# Rows that reach into the notch or its margin end short of it; rows wholly inside go.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $y1 || [$box xMax] <= $x1} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($x1 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

set report [open [file dirname $::env(HOC_OUTPUT)]/floorplan.txt w]
puts $report [format "standard cells      %d, %.1f um2 at synthesis" $cell_count $cell_area]
puts $report [format "macros              %.1f um2" $macro_area]
puts $report [format "outline             %.3f x %.3f um, core %.2f um inside" $width $height $margin]
puts $report [format "notch               %.3f x %.3f um, from (%.3f, %.3f)" $notch_width $notch_height $notch_x1 $notch_y1]
puts $report [format "core L area         %.1f um2" $l_area]
puts $report [format "utilization         %.1f%% of the L" [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $report
puts [exec cat [file dirname $::env(HOC_OUTPUT)]/floorplan.txt]

hoc_write
