# Threshold-voltage ECO on the routed jialing_hoc, timed on parasitics extracted after the ECO's routes
#
# The ECO stage repairs on parasitics extracted before its own new routes, so a buffer that it adds
# is timed there without wires. In run P14 a slew buffer on a copied gate's enable net took that
# enable from above the stage's 10 ps margin to -6.8 ps at sign-off; this database, with the
# parasitics extracted after the ECO, read the same -6.8 ps. Here every logic cell on a path within
# the margin at the slow corner takes its SLVT flavour. The flavours share their footprint and pins
# (the kit's LEFs differ only in the implant layers), so no wire changes and the routes stay as
# they are. A swap on a hold path under 12 ps at the fast corner is undone, the margin to which every
# repair stage works.
source $::env(HOC_ROOT)/flow/scripts/common.tcl

set setup_margin 10
set hold_margin 12

# Parasitics, constraints and parasitics again, as in the ECO hold stage, so that the port budgets'
# reference registers sit on the extracted tree.
set hoc_corners {slow fast}
hoc_load
set block [hoc_block]
hoc_read_parasitics $::env(HOC_SPEF)
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
hoc_read_parasitics $::env(HOC_SPEF)
puts "before the swap, extracted after the ECO"
hoc_corner_slacks

# Logic cells of a path that are not SLVT yet
proc hoc_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set inst [[hoc_block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [hoc_on_clock_net $inst]} continue
    if {[string match *_75t_SL [[$inst getMaster] getName]]} continue
    dict set cells [$inst getName] 1
  }
  return [dict keys $cells]
}

# Setup in func (scan enable held low by the SDC). The clock gates' enables are timing checks of
# their own, which find_timing_paths includes.
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                  -group_path_count 5000 -endpoint_path_count 1] {
    foreach name [hoc_path_cells $path] {
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      regsub {_75t_[LR]$} $old {_75t_SL} fast
      set master [[ord::get_db] findMaster $fast]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      if {![dict exists $swapped $name]} {
        dict set swapped $name $old
      }
      incr count
    }
  }
  puts "setup round $round: $count cells made SLVT"
  if {!$count} break
}

# Hold at the fast corner with the scan enable free, so that shift paths count too
unset_case_analysis [get_ports scan_en]
set undone 0
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
                -group_path_count 5000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {[dict exists $swapped $name]} {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
      dict unset swapped $name
      incr undone
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco_vt: [dict size $swapped] cells made SLVT, $undone swaps undone for hold"
hoc_corner_slacks
unset_case_analysis [get_ports scan_en]
puts "with the scan enable free:"
hoc_corner_slacks

hoc_write
