# Clock power of a jialing_hoc database at TT, with every clock gate held open and then held shut
#
# This is a trial estimate for comparing clock trees before routing, not the power of the workload:
# data activity is the timer's default, and the enables' real activity is not known here. The two
# bounds bracket the gated part, and their difference is the part that gates can switch off.
source $::env(HOC_ROOT)/flow/scripts/common.tcl

set corner TT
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

hoc_load
set block [hoc_block]
set ::clock_tree_built 1
hoc_read_sdc $hoc_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(HOC_SPEF)]} {
  read_spef $::env(HOC_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# counts of the clock network
set gates {}
set buffers 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    lappend gates $inst
  } elseif {[$master isSequential]} {
    incr registers
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
  if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    incr buffers
  }
}
puts [format "clock_power_estimate: %d clock gates, %d clock buffers and inverters, %d sequential cells" \
        [llength $gates] $buffers $registers]

set enables [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "lib_pin_name==ENA"]
if {[llength $enables] != [llength $gates]} {
  error "found [llength $enables] enable pins for [llength $gates] gates"
}

proc hoc_report {label} {
  sta::redirect_string_begin
  report_power
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Total)\s} $line]} {
      puts "$label $line"
    }
  }
}

set_power_activity -pins $enables -activity 0 -duty 1
hoc_report "gates open:"
set_power_activity -pins $enables -activity 0 -duty 0
hoc_report "gates shut:"
