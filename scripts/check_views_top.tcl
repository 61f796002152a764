# Reads the hand-off views of jialing_hoc into a top level of one instance, as chip integration would,
# and checks that they agree with each other:
#   - every signal pin of the LEF abstract is a pin of each corner's Liberty view, with the same
#     direction, and the other way round; VDD and VSS are supply pins on M9;
#   - a top-level netlist of one instance, written from the LEF's pins, links against the views;
#   - the instance placed in a top die lies inside it, the encoder's notch in the abstract is free of
#     obstructions and pins on every layer, and the pins lie on the outline;
#   - the top times: with both clocks at their periods and zero external delays, every input bit
#     reaches a timing check in the view and every output bit is reached from a clock, or is listed.
# Prints CHECK_VIEWS_TOP: PASS or FAIL, and exits 1 on a failure or an error.
#
# environment: HOC_VIEWS (folder with jialing_hoc.lef and jialing_hoc_{SS,TT,FF}.lib), HOC_OUT
# (folder for the top netlist and the report), FLOW_HOME

set views $::env(HOC_VIEWS)
set out $::env(HOC_OUT)
file mkdir $out
set report [open $out/report.txt w]
set failures 0

proc record {verdict name detail} {
  global report failures
  set line [format "%-5s %-22s %s" $verdict $name $detail]
  puts $line
  puts $report $line
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc finish {} {
  global report failures
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts "CHECK_VIEWS_TOP: $verdict"
  puts $report "CHECK_VIEWS_TOP: $verdict"
  close $report
  exit [expr {$failures ? 1 : 0}]
}

# The outline and notch of the block plan's floorplan, in um
set block_w 234.36
set block_h 167.4
set notch {140.616 92.070 234.360 167.400}
set corners {SS TT FF}
set periods {core_clk 889 fabric_clk 2500}

foreach file [concat jialing_hoc.lef [lmap corner $corners {string cat jialing_hoc_$corner.lib}]] {
  if {![file exists $views/$file]} {
    record FAIL files "no $views/$file"
    finish
  }
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $views/jialing_hoc.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/jialing_hoc_$corner.lib
}

set master [[ord::get_db] findMaster jialing_hoc]
if {$master eq "NULL"} {
  record FAIL lef "no macro jialing_hoc in the LEF"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# LEF pins by name: direction and supplies
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    dict set supplies [$mterm getName] $mterm
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
record INFO lef "[dict size $lef_pins] signal pins, supplies [lsort [dict keys $supplies]]"

foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply]} {
    record FAIL supplies "no supply pin $supply"
    continue
  }
  set layers {}
  foreach mpin [[dict get $supplies $supply] getMPins] {
    foreach box [$mpin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  record [expr {[dict keys $layers] eq "M9" ? "PASS" : "FAIL"}] supplies "$supply on [lsort [dict keys $layers]]"
}

# Each corner's Liberty cell against the LEF: bit pins only, since a bus also appears as one port
foreach corner $corners {
  set cell [get_lib_cells jialing_hoc_$corner/jialing_hoc]
  if {$cell eq ""} {
    record FAIL liberty_$corner "no cell jialing_hoc in library jialing_hoc_$corner"
    continue
  }
  set lib_pins {}
  set lib_supplies {}
  set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {![string match {*\[*} $name] && [lsearch -glob $names "$name\\\[*"] >= 0} continue
    if {[dict exists $supplies $name]} {
      dict set lib_supplies $name 1
      continue
    }
    dict set lib_pins $name [get_property $pin direction]
  }
  set missing [lmap name [dict keys $lef_pins] {expr {[dict exists $lib_pins $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $lib_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
  set turned {}
  dict for {name direction} $lef_pins {
    if {[dict exists $lib_pins $name] && [dict get $lib_pins $name] ne $direction} {
      lappend turned "$name ($direction in the LEF, [dict get $lib_pins $name] in Liberty)"
    }
  }
  set no_supply [lmap name [dict keys $supplies] {expr {[dict exists $lib_supplies $name] ? [continue] : $name}}]
  set ok [expr {![llength $missing] && ![llength $extra] && ![llength $turned] && ![llength $no_supply]}]
  record [expr {$ok ? "PASS" : "FAIL"}] pins_$corner [format \
    "%d Liberty signal bit pins; not in Liberty %d %s; not in the LEF %d %s; other direction %d %s; LEF supplies not in Liberty %d %s" \
    [dict size $lib_pins] [llength $missing] [lrange $missing 0 4] [llength $extra] [lrange $extra 0 4] \
    [llength $turned] [lrange $turned 0 2] [llength $no_supply] $no_supply]
}

# A top level of one instance: its ports are the block's, by bus
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set ports {}
set connections {}
dict for {base indices} $buses {
  set range ""
  if {[llength $indices]} {
    set indices [lsort -integer $indices]
    if {[lindex $indices 0] != 0 || [lindex $indices end] != [llength $indices] - 1} {
      record FAIL buses "$base has bits [lindex $indices 0] to [lindex $indices end], [llength $indices] of them"
    }
    set range "\[[lindex $indices end]:0\] "
  }
  lappend ports "  [dict get $bus_direction $base] $range$base"
  lappend connections "    .$base\($base\)"
}
set top_file $out/hoc_top.v
set handle [open $top_file w]
puts $handle "// generated by scripts/check_views_top.tcl from the pins of the LEF abstract"
puts $handle "module hoc_top ("
puts $handle "[join $ports ",\n"]\n);"
puts $handle "  jialing_hoc u_hoc (\n[join $connections ",\n"]\n  );\nendmodule"
close $handle
if {[catch {read_verilog $top_file; link_design hoc_top} message]} {
  record FAIL link "the top level does not link: $message"
  finish
}
# Every LEF signal pin must be a connected pin of the linked instance. The Verilog reader only
# warns on a port that the Liberty cell lacks, and leaves that pin without a net.
set unconnected {}
dict for {name direction} $lef_pins {
  set pin [get_pins -quiet u_hoc/$name]
  if {$pin eq "" || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    lappend unconnected $name
  }
}
record [expr {[llength $unconnected] ? "FAIL" : "PASS"}] link \
  "hoc_top links; [expr {[dict size $lef_pins] - [llength $unconnected]}] of [dict size $lef_pins] LEF signal pins connected on the instance; not: [lrange $unconnected 0 4]"

# The instance in a top die with room around it, at R0 with its notch at the northeast
set block [ord::get_db_block]
set margin 20.0
set die_w [expr {$block_w + 2 * $margin}]
set die_h [expr {$block_h + 2 * $margin}]
set inst [$block findInst u_hoc]
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
set size [format "%.3f x %.3f um" [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
set inside [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= round($die_w * $dbu) && [$box yMax] <= round($die_h * $dbu)}]
set same [expr {abs([$box getDX] - round($block_w * $dbu)) <= 1 && abs([$box getDY] - round($block_h * $dbu)) <= 1}]
record [expr {$inside && $same ? "PASS" : "FAIL"}] placement "u_hoc at ($margin, $margin) um, R0, $size in a $die_w x $die_h um die"

# Nothing of the abstract inside the notch; touching its edges is allowed
lassign [lmap value $notch {expr {round($value * $dbu)}}] nx1 ny1 nx2 ny2
proc intrudes {box nx1 ny1 nx2 ny2} {
  return [expr {[$box xMax] > $nx1 && [$box xMin] < $nx2 && [$box yMax] > $ny1 && [$box yMin] < $ny2}]
}
set blocked {}
foreach box [$master getObstructions] {
  if {[intrudes $box $nx1 $ny1 $nx2 $ny2]} {
    lappend blocked "[[$box getTechLayer] getName] ([$box xMin] [$box yMin] [$box xMax] [$box yMax])"
  }
}
record [expr {[llength $blocked] ? "FAIL" : "PASS"}] notch_obstructions \
  "[llength [$master getObstructions]] obstructions, [llength $blocked] inside the notch [lrange $blocked 0 2]"

# Every signal pin inside the notch or off the outline is listed
set in_notch {}
set off_edge {}
set bw [expr {round($block_w * $dbu)}]
set bh [expr {round($block_h * $dbu)}]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[intrudes $box $nx1 $ny1 $nx2 $ny2]} {
        lappend in_notch [$mterm getName]
      }
      set on_outer [expr {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $bw || [$box yMax] == $bh}]
      set on_notch [expr {([$box xMax] == $nx1 && [$box yMin] >= $ny1) || ([$box yMax] == $ny1 && [$box xMin] >= $nx1)}]
      if {!$on_outer && !$on_notch} {
        lappend off_edge [$mterm getName]
      }
    }
  }
}
record [expr {[llength $in_notch] ? "FAIL" : "PASS"}] notch_pins "[llength $in_notch] pin shapes inside the notch [lrange $in_notch 0 4]"
record [expr {[llength $off_edge] ? "FAIL" : "PASS"}] pins_on_edge \
  "[llength $off_edge] pin shapes neither on the outer edge nor on the notch's inner edges [lrange $off_edge 0 4]"

# Top-level timing at each corner: both clocks at their periods, zero external delays. Which clock an
# input belongs to is the view's business, so each data input is given both clocks.
foreach {clock period} $periods {
  if {[get_ports -quiet $clock] eq ""} {
    record FAIL clocks "no port $clock"
    finish
  }
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_groups -asynchronous -group core_clk -group fabric_clk
set data_inputs [lmap port [all_inputs] {
  expr {[get_name $port] in [dict keys $periods] ? [continue] : $port}
}]
foreach clock [dict keys $periods] {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
foreach corner $corners {
  set worst [lindex [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    record FAIL timing_$corner "no timed path"
    continue
  }
  record INFO timing_$corner [format "worst setup slack at the top, zero external delays: %.1f ps, %s to %s" \
    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
set untimed_inputs {}
foreach port $data_inputs {
  foreach bit [get_pins u_hoc/[get_name $port]] {
    if {![llength [find_timing_paths -path_delay max -corner TT -to $bit -group_path_count 1]] &&
        ![llength [find_timing_paths -path_delay max -corner TT -through $bit -group_path_count 1]]} {
      lappend untimed_inputs [get_name $port]
    }
  }
}
set untimed_outputs {}
foreach port [all_outputs] {
  if {![llength [find_timing_paths -path_delay max -corner TT -to $port -group_path_count 1]]} {
    lappend untimed_outputs [get_name $port]
  }
}
record INFO untimed "[llength $untimed_inputs] of [llength $data_inputs] input bits reach no check in the view: $untimed_inputs"
record INFO untimed "[llength $untimed_outputs] of [llength [all_outputs]] output bits have no arc from a clock: $untimed_outputs"
finish
