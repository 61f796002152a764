# Cell area and worst read-path slack of the curve file on the final layout, at the slow corner
source $::env(HOC_ROOT)/flow/scripts/common.tcl

set instance [expr {[info exists ::env(HOC_CURVE_FILE)] ? $::env(HOC_CURVE_FILE) : "u_curve_file"}]
set report_file $::env(HOC_REPORT)
file mkdir [file dirname $report_file]
file delete -force $report_file

# slow corner with extracted parasitics
source $hoc_platform/liberty_suppressions.tcl
hoc_read_libraries
read_db $::env(HOC_INPUT)
read_spef $::env(HOC_SPEF)
set block [hoc_block]

# Port delays take their reference pin from the built trees, so the constraints come after the
# parasitics.
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]

proc hoc_is_repeater {inst} {
  global hoc_repeater_kind
  set name [[$inst getMaster] getName]
  if {![info exists hoc_repeater_kind($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set hoc_repeater_kind($name) [expr {$cell ne "" && \
      ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $hoc_repeater_kind($name)
}

# clocked cells below a net, through the tree's repeaters
proc hoc_sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[hoc_is_repeater $inst]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[hoc_sinks_below $output]
      }
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}

# cells of the file
# Every instance under the file's name counts, with the hold, repair and tree delay buffers that the
# flow placed under that name. A clock gate copy that the tree stage made for the file's outlying
# registers counts when every cell it clocks is the file's.
set counted [dict create]
foreach inst [$block getInsts] {
  if {[string match $instance/* [$inst getName]]} {
    dict set counted [$inst getName] $inst
  }
}
if {![dict size $counted]} {
  error "no cells under $instance/ in $::env(HOC_INPUT)"
}

set copies 0
foreach inst [$block getInsts] {
  if {![string match clock_gate_copy_* [$inst getName]]} continue
  set sinks [hoc_sinks_below [[$inst findITerm GCLK] getNet]]
  set outside 0
  foreach name $sinks {
    if {![dict exists $counted $name]} {
      incr outside
    }
  }
  if {[llength $sinks] && !$outside} {
    dict set counted [$inst getName] $inst
    incr copies
  }
}

set area 0.0
set slvt_area 0.0
set slvt 0
set registers 0
set gates 0
foreach inst [dict values $counted] {
  set master [$inst getMaster]
  set cell_area [expr {[hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    incr gates
  } elseif {[$master isSequential]} {
    incr registers
  }
}

# Tree buffers outside the file's name that clock only its cells are shown apart and not counted.
set tree [dict create]
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $counted $name] || [dict exists $tree $name] || ![hoc_is_repeater $inst]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set loads 0
    set outside 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set load [[$iterm getInst] getName]
      if {![dict exists $counted $load] && ![dict exists $tree $load]} {
        incr outside
      }
    }
    if {$loads && !$outside} {
      dict set tree $name $inst
      set grown 1
    }
  }
}
set tree_area 0.0
foreach inst [dict values $tree] {
  set master [$inst getMaster]
  set tree_area [expr {$tree_area + [hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
}

# drivers that the SPEF left without parasitics
proc hoc_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  return [lmap line [split [sta::redirect_string_end] "\n"] {string trim $line}]
}

# slack, start, end and the path's pins without parasitics
proc hoc_worst_path {args} {
  global unannotated
  set path [lindex [find_timing_paths -path_delay max {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    error "no timed path $args"
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "the path $args has no slack ($slack)"
  }
  set bare {}
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin in $unannotated} {
      lappend bare $pin
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list $slack $start $end $bare]
}

# read path
# A read runs from the segment address registers (index_q of hoc_seg_addr) through the file's
# decode and AND-OR trees to its read registers, which hold base and slope for the interpolator.
set address_cells {}
set read_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(u_seg_addr|u_pq_segment|u_encode_segment)/index_q} $name]} {
    lappend address_cells [get_cells $name]
  } elseif {[string match $instance/*g_port*read_q* $name]} {
    lappend read_pins [get_pins -of_objects [get_cells $name] -filter "direction==input && name==D"]
  }
}

# nine ports of 6 address bits and 24 entry bits
if {[llength $address_cells] != 54 || [llength $read_pins] != 216} {
  error "[llength $address_cells] segment address registers and [llength $read_pins] read registers\
         under $instance/, expected 54 and 216"
}

# Path ends last only until the next search, so each is read at once.
set unannotated [hoc_unannotated]
lassign [hoc_worst_path -from $address_cells -to $read_pins] slack start end bare
if {[llength $bare]} {
  error "the read path has drivers without parasitics: $bare"
}

# The active copy's registers also reach the read registers, and their worst path is shown beside.
lassign [hoc_worst_path -to $read_pins] any_slack any_start any_end

set lines {}
lappend lines "# jialing_hoc curve file ($instance) on $::env(HOC_INPUT)"
lappend lines "# slow corner, mode func, parasitics from $::env(HOC_SPEF), propagated clocks"
lappend lines "# cells: every instance under $instance/ and each clock gate copy whose registers are all the file's"
lappend lines "# read path: segment address registers (index_q) to the file's read registers (read_q), base and slope"
lappend lines [format "curve file cells     %d, %.1f um2: %d registers, %d clock gates (%d of them copies)" \
                 [dict size $counted] $area $registers $gates $copies]
lappend lines [format "curve file SLVT      %d cells (%.1f%%), %.1f um2 (%.1f%% of the area)" \
                 $slvt [expr {100.0 * $slvt / [dict size $counted]}] $slvt_area [expr {100.0 * $slvt_area / $area}]]
lappend lines [format "not counted          %d clock tree buffers outside %s/ that clock only its cells, %.1f um2" \
                 [dict size $tree] $instance $tree_area]
lappend lines [format "read path slack      %.1f ps, from %s to %s" $slack $start $end]
lappend lines [format "read register slack  %.1f ps from any start, from %s to %s" $any_slack $any_start $any_end]

sta::redirect_string_begin
report_checks -path_delay max -from $address_cells -to $read_pins -format full \
  -fields {input_pins slew cap fanout} -digits 1
set path_report [sta::redirect_string_end]

set handle [open $report_file w]
foreach line $lines {
  puts $line
  puts $handle $line
}
puts $handle ""
puts $handle $path_report
close $handle
puts $path_report
