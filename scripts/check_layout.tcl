# Utilization, Vt mix and clock trees of the final jialing_hoc layout
source $::env(HOC_ROOT)/flow/scripts/common.tcl

# A limit given in the environment may only tighten the one written here.
proc hoc_limit {name value} {
  if {![info exists ::env($name)]} {
    return $value
  }
  set given $::env($name)
  if {![string is double -strict $given] || $given > $value} {
    error "$name=$given: a limit can be tightened, never relaxed beyond $value"
  }
  return $given
}

# clock tree limits, skew as a share of each clock's period
# 5% OCV on 500 ps of insertion costs 25 ps, the most the plan gives the tree
set skew_share [hoc_limit HOC_SKEW_SHARE 0.10]
set insertion_limit [hoc_limit HOC_INSERTION_LIMIT 500.0]
set clocks {core_clk fabric_clk}

# Vt mix and utilization
set slvt_limit [hoc_limit HOC_SLVT_LIMIT 35.0]
set start_utilization 53.0

# Sign-off holds register clock pins to 60 ps at TT. Here it only marks the tree pins above it.
set slew_mark 60.0

# release 1.3 targets against the release 1.2 baseline
set skew_target [hoc_limit HOC_SKEW_TARGET 64.5]
set hold_buffer_limit [hoc_limit HOC_HOLD_BUFFER_LIMIT 1000]
set arrival_tolerance [hoc_limit HOC_ARRIVAL_TOLERANCE 5.0]
set baseline_file [expr {[info exists ::env(HOC_BASELINE)] ? $::env(HOC_BASELINE) : "$hoc_root/flow/layout_baseline_1_2.txt"}]

set corner [expr {[info exists ::env(HOC_CORNER)] ? $::env(HOC_CORNER) : ""}]
set part [expr {$corner eq "" ? "area" : $corner}]
if {![info exists ::env(HOC_INPUT)]} {
  set ::env(HOC_INPUT) $hoc_root/build/final/jialing_hoc.odb
}
set report_file [expr {[info exists ::env(HOC_REPORT)] ? $::env(HOC_REPORT) : "$hoc_root/build/layout_check/$part.txt"}]
set parasitics [expr {[info exists ::env(HOC_PARASITICS)] ? $::env(HOC_PARASITICS) : "extract"}]
file mkdir [file dirname $report_file]
file delete -force $report_file

set results {}
set figures {}
set failures 0
set hoc_clocked_srams {}
set hoc_unannotated {}

proc record {verdict name detail} {
  global results failures
  lappend results [format "%-4s %-22s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc judge {ok name detail} {
  record [expr {$ok ? "PASS" : "FAIL"}] $name $detail
}

# Figures for the baseline that check_layout.sh --write-baseline writes
proc keep_figure {name value} {
  lappend ::figures "$name $value"
}

# One entry of the baseline file: part, item and figure on each line. The file is read whole on every
# call, so that a bad line fails every item that reads it.
proc hoc_baseline {name} {
  global baseline_file part
  if {![file exists $baseline_file]} {
    error "no baseline file $baseline_file"
  }
  set handle [open $baseline_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set entries [dict create]
  foreach line $lines {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^(area|SS|TT|FF) +(\S+) +(-?[0-9]+(\.[0-9]+)?)$} $line -> entry_part entry_name value]} {
      error "unparsed line in $baseline_file: $line"
    }
    if {[dict exists $entries "$entry_part $entry_name"]} {
      error "two entries for $entry_part $entry_name in $baseline_file"
    }
    dict set entries "$entry_part $entry_name" $value
  }
  if {![dict exists $entries "$part $name"]} {
    error "no baseline entry $part $name in $baseline_file"
  }
  return [dict get $entries "$part $name"]
}

# An item without its baseline figure fails here, with its own figure on the line.
proc read_baseline {name figure variable {entry ""}} {
  upvar 1 $variable base
  if {[catch {hoc_baseline [expr {$entry eq "" ? $name : $entry}]} base]} {
    record FAIL $name "$figure, $base"
    return 0
  }
  return 1
}

proc hoc_box_um {box} {
  return [list [hoc_um [$box xMin]] [hoc_um [$box yMin]] [hoc_um [$box xMax]] [hoc_um [$box yMax]]]
}

proc hoc_master_area {master} {
  return [expr {[hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
}

# fill, decap or tap
proc hoc_is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Utilization over the L, with the notch and the core's margin along it taken out, as the floorplan
# stage defined it. The 53% is where the floorplan starts, and the tree and repair add cells after it,
# so the figure is reported beside it and not judged.
proc check_utilization {} {
  global start_utilization
  set block [hoc_block]
  lassign [hoc_box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  lassign [hoc_notch] notch_x1 notch_y1 notch_x2 notch_y2
  set margin [hoc_figure margin]
  set keep_out [list [expr {$notch_x1 - $margin}] [expr {$notch_y1 - $margin}] $notch_x2 $notch_y2]
  set cut_width [expr {max(0.0, min($core_x2, $notch_x2) - max($core_x1, $notch_x1 - $margin))}]
  set cut_height [expr {max(0.0, min($core_y2, $notch_y2) - max($core_y1, $notch_y1 - $margin))}]
  set l_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $cut_width * $cut_height}]

  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set physical 0
  set in_notch {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      lassign [hoc_box_um [$inst getBBox]] x1 y1 x2 y2
      if {$x2 > [lindex $keep_out 0] + 1e-6 && $x1 < [lindex $keep_out 2] - 1e-6 && \
          $y2 > [lindex $keep_out 1] + 1e-6 && $y1 < [lindex $keep_out 3] - 1e-6} {
        lappend in_notch [$inst getName]
      }
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [hoc_master_area $master]}]
    } elseif {[hoc_is_physical $master]} {
      incr physical
    } else {
      set cell_area [expr {$cell_area + [hoc_master_area $master]}]
      incr cells
    }
  }

  if {$l_area <= 0.0 || !$cells} {
    record FAIL utilization [format "no figure: L area %.1f um2, %d standard cells" $l_area $cells]
  } else {
    record INFO utilization [format "%.1f%% of the %.1f um2 L (%d cells %.1f um2, macros %.1f um2; %d fill, decap and tap cells left out), floorplan start %.0f%%, growth not judged" \
                               [expr {100.0 * ($cell_area + $macro_area) / $l_area}] $l_area $cells $cell_area $macro_area \
                               $physical $start_utilization]
  }
  judge [expr {![llength $in_notch]}] notch_empty \
    [string trim [format "%d instances in the notch or its %.2f um margin %s" [llength $in_notch] $margin [lrange $in_notch 0 4]]]
}

# Share of each threshold voltage among the standard cells, fill, decap and tap cells left out
proc check_vt_mix {} {
  global slvt_limit
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  set unknown {}
  foreach inst [[hoc_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [hoc_is_physical $master]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      lappend unknown [$master getName]
    }
  }
  if {!$cells || [llength $unknown]} {
    record FAIL vt_mix "$cells cells, [llength $unknown] of no known Vt [lrange [lsort -unique $unknown] 0 4]"
    return
  }
  set shares [dict map {vt count} $counts {expr {100.0 * $count / $cells}}]
  judge [expr {[dict get $shares SL] <= $slvt_limit}] vt_mix \
    [format "SLVT %.1f%% (%d), LVT %.1f%% (%d), RVT %.1f%% (%d) of %d cells, SLVT limit %g%%" \
       [dict get $shares SL] [dict get $counts SL] [dict get $shares L] [dict get $counts L] \
       [dict get $shares R] [dict get $counts R] $cells $slvt_limit]
}

# OpenROAD's hold repair names each buffer it inserts hold<n>, and later stages keep the name when
# they resize or move it. A buffer that the repair puts in its driver's module carries that module's
# path (u_stats/hold8123), and a count of top-level names alone misses those. A layout without any is
# taken as a change of that naming, not as a pass.
proc check_hold_buffers {} {
  global hold_buffer_limit
  set masters [dict create]
  set count 0
  set inside 0
  foreach inst [[hoc_block] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName] -> path]} {
      dict incr masters [[$inst getMaster] getName]
      incr count
      if {$path ne ""} {
        incr inside
      }
    }
  }
  if {!$count} {
    record FAIL hold_buffers "no cell named hold<n>, which points to a change in the repair's naming"
    return
  }
  keep_figure hold_buffers $count
  set mix [join [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {list $master $number}] ", "]
  set figure [format "%d (%d at the top level, %d inside modules)" $count [expr {$count - $inside}] $inside]
  if {[read_baseline hold_buffers $figure base]} {
    judge [expr {$count <= $hold_buffer_limit}] hold_buffers "$figure, baseline $base, limit $hold_buffer_limit ($mix)"
  }
}

# One corner at a time. The fast RVT simple cells come in two identical files, and one is read. The
# SRAMs have a typical view only, which every corner uses.
proc hoc_read_libraries {} {
  global hoc_platform corner
  set folder $hoc_platform/lib/NLDM
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsort [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
      if {![llength $files]} {
        error "no $group ${vt}VT library at corner $corner"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $folder/fakeram_256x128.lib
  read_liberty $folder/fakeram_256x64.lib
}

# Detailed routes are extracted with the kit's rules. A database that has only global routes can be
# timed on the estimate from its guides, for work before detailed routing.
proc hoc_parasitics {} {
  global parasitics hoc_platform report_file corner
  set block [hoc_block]
  switch -- $parasitics {
    extract {
      if {![$block designIsRouted 0]} {
        error "$::env(HOC_INPUT) is not detailed-routed, so there is nothing to extract"
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $hoc_platform/rcx_patterns.rules
      set spef [file rootname $report_file].spef
      write_spef $spef
      read_spef $spef
      file delete $spef
      set source "extracted from detailed routes with rcx_patterns.rules"
    }
    global_route {
      if {![hoc_any_guides]} {
        error "$::env(HOC_INPUT) has no global-route guides"
      }
      estimate_parasitics -global_routing
      set source "estimated from the global-route guides in the database, not extracted"
    }
    default {
      error "HOC_PARASITICS=$parasitics: use extract or global_route"
    }
  }

  # Drivers without parasitics, or with some, by name. Floating outputs are among them.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set counts {}
  foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      dict set ::hoc_unannotated $pin 1
    } elseif {$line ne ""} {
      error "unexpected line in the parasitic annotation report: $line"
    }
  }
  if {[dict size $counts] != 2 || [dict get $counts unannotated] + [dict get $counts {partially unannotated}] != [dict size $::hoc_unannotated]} {
    error "unexpected parasitic annotation report: [join $annotation { / }]"
  }
  record INFO parasitics "$source, [dict get $counts unannotated] drivers unannotated, [dict get $counts {partially unannotated}] partially"
}

proc hoc_any_guides {} {
  foreach net [[hoc_block] getNets] {
    if {[llength [$net getGuides]]} {
      return 1
    }
  }
  return 0
}

proc hoc_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "the timer finds [llength $pin] pins named $name"
  }
  return $pin
}

# The clock tree below a port, as lists of input pins by kind: buffers (inverters and dummy loads
# too), gates, registers, srams and other. Only buffers and gates lead further down.
proc hoc_clock_tree {port} {
  global hoc_repeater
  set tree [dict create buffers {} gates {} registers {} srams {} other {} drivers {}]
  set nets [list [[[hoc_block] findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loaded 0
    set driver ""
    foreach bterm [$net getBTerms] {
      set driver [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [hoc_full_name $iterm]
      }
      if {![$iterm isInputSignal]} continue
      set loaded 1
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {![info exists hoc_repeater($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set hoc_repeater($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
      }
      if {[$master isBlock]} {
        dict lappend tree srams $iterm
      } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend tree gates $iterm
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$hoc_repeater($name)} {
        dict lappend tree buffers $iterm
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[get_property [hoc_pin $iterm] is_register_clock]} {
        dict lappend tree registers $iterm
      } else {
        dict lappend tree other $iterm
      }
    }
    if {$loaded} {
      dict lappend tree drivers $driver
    }
  }
  return $tree
}

proc hoc_full_name {iterm} {
  return [get_full_name [hoc_pin $iterm]]
}

# Late arrival of the active edge. Every flop of the design is rising-edge, and the names of the
# kit's falling-edge flops and low latches are read as such.
proc hoc_arrival {iterm} {
  set edge [expr {[regexp {^(DFFL|SDFL|DLL)} [[[$iterm getInst] getMaster] getName]] ? "fall" : "rise"}]
  set value [get_property [hoc_pin $iterm] arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "[hoc_full_name $iterm] has no clock arrival ($value)"
  }
  return $value
}

proc hoc_slew {iterm} {
  set pin [hoc_pin $iterm]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "[hoc_full_name $iterm] has no slew"
  }
  return [expr {max($rise, $fall)}]
}

proc hoc_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc check_clock {clock slew_handle} {
  global corner skew_share insertion_limit slew_mark arrival_tolerance skew_target
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set period [get_property [get_clocks $clock] period]
  set tree [hoc_clock_tree $port]
  set registers [dict get $tree registers]
  set srams [dict get $tree srams]

  # The walk must reach exactly the registers and SRAMs that the timer clocks from this clock.
  set walked [lsort [lmap iterm [concat $registers $srams] {hoc_full_name $iterm}]]
  set timed [lsort [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}]]
  set others [lmap iterm [dict get $tree other] {hoc_full_name $iterm}]
  if {[llength $others] || $walked ne $timed || ![llength $registers]} {
    set missed [dict create {*}[concat {*}[lmap name $timed {list $name 1}]]]
    foreach name $walked {
      dict unset missed $name
    }
    set missed [dict keys $missed]
    record FAIL ${clock}_tree [format "%d clock pins in the tree, %d timed, %d not in the tree %s, %d other pins on it %s" \
                                 [llength $walked] [llength $timed] [llength $missed] [lrange $missed 0 2] \
                                 [llength $others] [lrange $others 0 2]]
    return
  }

  set bare {}
  foreach driver [dict get $tree drivers] {
    if {[dict exists $::hoc_unannotated $driver]} {
      lappend bare $driver
    }
  }
  if {[llength $bare]} {
    record FAIL ${clock}_parasitics "[llength $bare] tree nets lack parasitics, driven by [lrange $bare 0 4]"
    return
  }

  # insertion and skew at the registers
  set arrivals [lmap iterm $registers {hoc_arrival $iterm}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [hoc_mean $arrivals]
  set latest [hoc_full_name [lindex $registers [lsearch -exact -real $arrivals $high]]]
  set insertion [format "late arrival %.1f, mean %.1f, max %.1f ps at %d registers, latest %s" \
                   $low $mean $high [llength $registers] $latest]
  if {$corner eq "SS"} {
    judge [expr {$high <= $insertion_limit}] ${clock}_insertion [format "%s, limit %.1f ps" $insertion $insertion_limit]
  } else {
    record INFO ${clock}_insertion $insertion
  }
  set skew_limit [expr {$skew_share * $period}]
  judge [expr {$high - $low <= $skew_limit}] ${clock}_skew \
    [format "%.1f ps, limit %.1f ps (%g%% of %.0f ps)" [expr {$high - $low}] $skew_limit [expr {100 * $skew_share}] $period]

  # release 1.3 targets
  set skew [expr {$high - $low}]
  keep_figure ${clock}_mean_arrival [format %.2f $mean]
  keep_figure ${clock}_skew [format %.2f $skew]
  if {[read_baseline ${clock}_mean_arrival [format "%.1f ps" $mean] base]} {
    judge [expr {abs($mean - $base) <= $arrival_tolerance}] ${clock}_mean_arrival \
      [format "%.1f ps, baseline %.1f ps, limit %.1f to %.1f ps (%+.1f ps)" $mean $base \
         [expr {$base - $arrival_tolerance}] [expr {$base + $arrival_tolerance}] [expr {$mean - $base}]]
  }
  if {$clock eq "core_clk" && $corner eq "SS"} {
    if {[read_baseline core_clk_skew_target [format "%.1f ps" $skew] base core_clk_skew]} {
      judge [expr {$skew <= $skew_target}] core_clk_skew_target \
        [format "%.1f ps, baseline %.1f ps, limit %.1f ps" $skew $base $skew_target]
    }
  }

  # SRAM clock pins, apart from the registers
  foreach iterm $srams {
    lappend ::hoc_clocked_srams [[$iterm getInst] getName]
    set arrival [hoc_arrival $iterm]
    record INFO ${clock}_sram [format "%s late arrival %.1f ps, %+.1f ps from the register mean" \
                                 [hoc_full_name $iterm] $arrival [expr {$arrival - $mean}]]
  }

  # Slew at every pin of the tree. The SDC sets no clock-path limit, so these are figures only.
  set over 0
  set count 0
  foreach kind {buffers gates registers srams} {
    set worst 0.0
    set worst_pin ""
    foreach iterm [dict get $tree $kind] {
      set slew [hoc_slew $iterm]
      set name [hoc_full_name $iterm]
      puts $slew_handle [format "%-9s %6.1f %s" $kind $slew $name]
      incr count
      if {$slew > $slew_mark} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    if {$worst_pin ne ""} {
      record INFO ${clock}_slew [format "%s: %d pins, worst %.1f ps at %s" $kind [llength [dict get $tree $kind]] $worst $worst_pin]
    }
  }
  record INFO ${clock}_slew [format "%d of %d tree pins over %.0f ps" $over $count $slew_mark]
}

proc check_clocks {} {
  global clocks report_file
  hoc_load
  hoc_parasitics
  set_propagated_clock [all_clocks]
  set slew_handle [open [file rootname $report_file].slew.txt w]
  foreach clock $clocks {
    check_clock $clock $slew_handle
  }
  close $slew_handle
  foreach macro [[hoc_block] getInsts] {
    if {[[$macro getMaster] isBlock] && [$macro getName] ni $::hoc_clocked_srams} {
      record FAIL sram_clock "[$macro getName] is on no clock tree"
    }
  }
}

# area figures, or the clock trees at one corner
if {![file exists $::env(HOC_INPUT)]} {
  record FAIL database "no database $::env(HOC_INPUT)"
} elseif {$corner eq ""} {
  read_db $::env(HOC_INPUT)
  foreach {check name} {check_utilization utilization check_vt_mix vt_mix check_hold_buffers hold_buffers} {
    if {[catch $check message]} {
      record FAIL $name "not measured: $message"
    }
  }
} elseif {$corner in {SS TT FF}} {
  if {[catch check_clocks message]} {
    record FAIL clocks "not measured: $message"
  }
} else {
  record FAIL corner "HOC_CORNER=$corner: use SS, TT or FF, or leave it unset for the area figures"
}

set handle [open $report_file w]
puts $handle "# $part, $::env(HOC_INPUT)"
puts $handle "# baseline $baseline_file"
foreach line $results {
  puts $line
  puts $handle $line
}
set verdict [expr {$failures ? "FAIL ($failures)" : "PASS"}]
puts "check_layout $part: $verdict"
puts $handle "check_layout $part: $verdict"
close $handle
set handle [open [file rootname $report_file].figures.txt w]
foreach line $figures {
  puts $handle $line
}
close $handle
if {$failures} {
  exit 1
}
