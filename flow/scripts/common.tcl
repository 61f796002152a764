# Setup shared by the jialing_hoc stages after synthesis

set hoc_root $::env(HOC_ROOT)
set hoc_platform $::env(FLOW_HOME)/platforms/asap7
set hoc_sdc [expr {[info exists ::env(HOC_SDC)] ? $::env(HOC_SDC) : "$hoc_root/constraints/jialing_hoc_func.sdc"}]
source $hoc_root/flow/scripts/checks.tcl

# Stages up to placement read the slow corner only. Stages that repair hold set hoc_corners to
# {slow fast} before hoc_load, since sign-off checks hold at both. The platform ships the fast RVT
# simple cells twice, in two identical files, and the first in sorted order is read. The SRAMs' only
# view is typical, so every corner reads that one. LVT comes first, so its units and its flops lead.
set hoc_corners {slow}

proc hoc_read_libraries {} {
  global hoc_platform hoc_corners
  set folder $hoc_platform/lib/NLDM
  set suffixes {slow SS typical TT fast FF}
  set options {}
  if {[llength $hoc_corners] > 1} {
    define_corners {*}$hoc_corners
  }
  foreach corner $hoc_corners {
    if {[llength $hoc_corners] > 1} {
      set options [list -corner $corner]
    }
    set suffix [dict get $suffixes $corner]
    foreach vt {L R SL} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty {*}$options [lindex [lsort [glob $folder/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]] 0]
      }
    }
    read_liberty {*}$options $folder/fakeram_256x128.lib
    read_liberty {*}$options $folder/fakeram_256x64.lib
  }
}

# Worst setup and hold path at each loaded corner
proc hoc_corner_slacks {} {
  global hoc_corners
  foreach corner $hoc_corners {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      puts [format "%s %s: worst slack %.1f ps, %s to %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
              [get_property $path slack] [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]]]
    }
  }
}

# One set of extraction rules serves both corners. The parasitics come from a session of their own
# (extract.tcl), since extraction drops the router's patches from the database in memory.
proc hoc_read_parasitics {spef} {
  global hoc_corners
  foreach corner $hoc_corners {
    read_spef -corner $corner $spef
  }
}

# Cells on a clock net: the trees' buffers and the clock gates
proc hoc_on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc hoc_set_dont_use {} {
  # Slivers, DFFHQx4, which has no scan twin, and the plain flops that scan replaces
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFHQN*_ASAP7_75t_*}
}

# Hold repair with plain buffers. The kit's hold buffers (HB1xp67 to HB4xp67) cut the count by 8% only
# in run P24, where most buffers sit on scan links that take one buffer each whatever its delay, and
# on input port paths they slowed the ports' setup by up to 100 ps at SS in the Liberty views.
proc hoc_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

proc hoc_block {} {
  return [ord::get_db_block]
}

proc hoc_dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc hoc_um {value} {
  return [expr {double($value) / [hoc_dbu]}]
}

proc hoc_to_dbu {value} {
  return [expr {round($value * [hoc_dbu])}]
}

# Floorplan figures are kept as properties of the block, so that later stages and the checks read
# the same outline that the floorplan stage derived.
proc hoc_set_figure {name value} {
  set block [hoc_block]
  set old [odb::dbDoubleProperty_find $block hoc_$name]
  if {$old ne "NULL"} {
    odb::dbProperty_destroy $old
  }
  odb::dbDoubleProperty_create $block hoc_$name $value
}

proc hoc_figure {name} {
  set property [odb::dbDoubleProperty_find [hoc_block] hoc_$name]
  if {$property eq "NULL"} {
    error "the database has no floorplan figure $name"
  }
  return [$property getValue]
}

# notch in um: x1 y1 x2 y2
proc hoc_notch {} {
  return [list [hoc_figure notch_x1] [hoc_figure notch_y1] [hoc_figure notch_x2] [hoc_figure notch_y2]]
}

proc hoc_load {} {
  global hoc_platform hoc_sdc
  source $hoc_platform/liberty_suppressions.tcl
  hoc_read_libraries
  read_db $::env(HOC_INPUT)
  hoc_read_sdc $hoc_sdc
  source $hoc_platform/setRC.tcl
  hoc_set_dont_use
  if {[llength [[hoc_block] getTrackGrids]]} {
    hoc_set_layers
  }
}

# Signals stay on M7 and below, since M8 and M9 carry the supplies.
proc hoc_set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Supply pins of cells that a stage adds join the grid's nets.
proc hoc_global_connect {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc hoc_write {} {
  write_db $::env(HOC_OUTPUT)
}
