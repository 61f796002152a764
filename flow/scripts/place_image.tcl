# Picture of the jialing_hoc layout
# The GUI stays open after an error in its script, so every failure ends the session here. It leaves
# out cells below about a pixel, so we draw at 0.15 um a pixel and scale the picture down afterwards.
if {[catch {
  read_db $::env(HOC_INPUT)
  foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Scale\ bar} {
    gui::set_display_controls $control visible false
  }
  # the islands' own picture leaves out the wires, which hide them
  if {[info exists ::env(HOC_NO_WIRES)]} {
    foreach control {Nets/Signal Nets/Clock Nets/Reset Nets/Tie\ off Nets/Scan Nets/Analog} {
      gui::set_display_controls $control visible false
    }
  }
  # spare islands picked out in the first highlight colour
  if {[llength [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_*]]} {
    select -type Inst -name spare_* -highlight 0
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set full [file rootname $::env(HOC_IMAGE)]_full.png
  save_image -area [list 0 0 $width $height] -resolution 0.15 $full
  exec convert $full -resize 800x -colors 64 $::env(HOC_IMAGE)
  file delete $full
} message]} {
  puts "Error: $message"
  exit 1
}
exit
