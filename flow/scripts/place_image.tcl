# Picture of the placed jialing_hoc
# The GUI stays open after an error in its script, so every failure ends the session here.
if {[catch {
  read_db $::env(HOC_INPUT)
  foreach control {Nets/Power Nets/Ground Misc/Instances/Names Misc/Scale\ bar} {
    gui::set_display_controls $control visible false
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 800 $::env(HOC_IMAGE)
} message]} {
  puts "Error: $message"
  exit 1
}
exit
