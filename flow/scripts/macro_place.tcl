# SRAM placement of jialing_hoc
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load
set block [hoc_block]

proc macros_of {master_name} {
  set found {}
  foreach inst [[hoc_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set line_buffer [macros_of fakeram_256x128]
set statistics [macros_of fakeram_256x64]
if {[llength $line_buffer] != 4 || [llength $statistics] != 1} {
  error "expected four fakeram_256x128 and one fakeram_256x64, found [llength $line_buffer] and [llength $statistics]"
}

# Line buffer in the southwest corner, flush with the west and south edges. The banks stand in two
# pairs, each pair with its pins facing a shared channel. R180 puts the pins on the east side and MX on
# the west side, and both put the read data at the top end, towards the hub.
set channel 10.0
set bank_width [hoc_um [[[lindex $line_buffer 0] getMaster] getWidth]]
set core [$block getCoreArea]
set core_west [hoc_um [$core xMin]]
set core_south [hoc_um [$core yMin]]
set core_north [hoc_um [$core yMax]]
set x $core_west
foreach inst $line_buffer orient {R180 MX R180 MX} gap [list $channel 0.0 $channel 0.0] {
  place_macro -macro_name [$inst getName] -location [list $x $core_south] -orientation $orient
  set x [expr {$x + $bank_width + $gap}]
}

# Statistics SRAM at the north edge, 25 um in from the west edge, turned so that its pins face south
# and the west edge stays free for ports. place_macro sizes a turned macro wrongly, so we place it
# directly and then shift it onto the M5 tracks, from which its pins are reached.
set inst [lindex $statistics 0]
set rotated_height [hoc_um [[$inst getMaster] getWidth]]
$inst setOrient R90
$inst setLocation [hoc_to_dbu [expr {$core_west + 25.0}]] [hoc_to_dbu [expr {$core_north - $rotated_height}]]
set pin_box [[$inst findITerm clk] getBBox]
set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_origin [lindex [$tracks getGridPatternX 0] 0]
set track_step [lindex [$tracks getGridPatternX 0] 2]
set shift [expr {($track_origin - $center) % $track_step}]
if {$shift > $track_step / 2} {
  set shift [expr {$shift - $track_step}]
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $shift}] $y

foreach inst [concat $line_buffer $statistics] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-28s %-6s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
          [hoc_um [$box xMin]] [hoc_um [$box yMin]] [hoc_um [$box xMax]] [hoc_um [$box yMax]]]
}

# Rows stop 1 um from every SRAM, which leaves 8 um of rows in each channel. Slivers narrower than
# 2 um go.
set halo 1.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 2.0
hoc_set_figure macro_halo $halo
hoc_set_figure channel $channel

hoc_check_macros
hoc_write
