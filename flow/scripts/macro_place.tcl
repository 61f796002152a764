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

# Statistics SRAM upright at the north edge, 25 um in from the west edge, mirrored so that its pins face
# east into the statistics logic and the west edge stays free for ports. Turned on its side (R90),
# its M4 pins lay across the M4 tracks, and the detailed router found no access point for them
# (DRT-0073).
set inst [lindex $statistics 0]
set height [hoc_um [[$inst getMaster] getHeight]]
place_macro -macro_name [$inst getName] -location [list [expr {$core_west + 25.0}] [expr {$core_north - $height}]] \
  -orientation MY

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
