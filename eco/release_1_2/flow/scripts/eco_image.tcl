# Picture of the release 1.2 patch: the used spares in the first highlight colour and the rerouted
# nets in the second, with other wires hidden, around the island
if {[catch {
  read_db $::env(HOC_INPUT)
  set block [ord::get_db_block]
  foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset Nets/Tie\ off Nets/Scan Nets/Analog
                   Misc/Instances/Names Misc/Scale\ bar} {
    gui::set_display_controls $control visible false
  }

  set handle [open $::env(HOC_PATCH_TABLE)]
  set cells {}
  foreach row [lrange [split [read $handle] "\n"] 2 end] {
    if {$row ne ""} {
      dict set cells [lindex [split $row ","] 0] 1
    }
  }
  close $handle
  foreach cell [dict keys $cells] {
    select -type Inst -name $cell -highlight 0
  }

  set handle [open $::env(HOC_NETS)]
  set nets [split [string trim [read $handle]] "\n"]
  close $handle
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach name $nets {
    set net [$block findNet $name]
    select -type Net -name [string map {\\ ""} $name] -highlight 1
    if {![string match eco_* $name]} continue
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {12.0 * $dbu}]
  set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
              {expr {$value / double($dbu)}}]
  puts "eco image: area $area um"
  set full [file rootname $::env(HOC_IMAGE)]_full.png
  save_image -area $area -resolution 0.03 $full
  exec convert $full -resize 1000x -colors 128 $::env(HOC_IMAGE)
  file delete $full
} message]} {
  puts "Error: $message"
  exit 1
}
exit
