# Port timing of jialing_hoc at one corner, from the block itself or from its Liberty view (sta)
set side $::env(HOC_SIDE)
set corner $::env(HOC_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212

# design
if {$side eq "block"} {
  set folder $platform/lib/NLDM
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $folder/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty $folder/fakeram_256x128.lib
  read_liberty $folder/fakeram_256x64.lib
  read_verilog $::env(HOC_NETLIST)
  link_design jialing_hoc
} elseif {$side eq "view"} {
  read_liberty $::env(HOC_LIBERTY)
  read_verilog $::env(HOC_WRAPPER)
  link_design jialing_hoc_wrapper
} elseif {$side eq "early"} {
  # as a top reads the pair: the late view for max paths and setup, the early one for min paths and hold
  read_liberty -max $::env(HOC_LIBERTY)
  read_liberty -min $::env(HOC_EARLY_LIBERTY)
  read_verilog $::env(HOC_WRAPPER)
  link_design jialing_hoc_wrapper
} else {
  error "HOC_SIDE must be block, view or early, not $side"
}

# The views SDC gives the clocks, case analysis and false paths. Its port delays, derates and
# uncertainty are set aside, as write_timing_model sets them aside, and each port keeps the clock of its
# delay. write_timing_model times a port under set_max_delay (the resets) as an ordinary setup check
# against its clock, so the max delays are set aside too. Driving cells are set aside, so that a view
# written with them shows up.
set port_clocks {}
proc hoc_record_clock {args} {
  global port_clocks
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    set name [get_full_name $port]
    if {[dict exists $port_clocks $name] && [dict get $port_clocks $name] ne $clock} {
      error "port $name has delays on two clocks"
    }
    dict set port_clocks $name $clock
  }
}
set constant_ports {}
set set_aside {set_input_delay set_output_delay set_timing_derate set_clock_uncertainty set_driving_cell \
  set_max_delay set_min_delay set_case_analysis}
foreach command $set_aside {
  rename ::$command ::hoc_saved_$command
}
proc ::set_case_analysis {args} {
  global constant_ports
  foreach port [lindex $args end] {
    lappend constant_ports [get_full_name $port]
  }
  hoc_saved_set_case_analysis {*}$args
}
proc ::set_input_delay {args} { hoc_record_clock {*}$args }
proc ::set_output_delay {args} { hoc_record_clock {*}$args }
proc ::set_timing_derate {args} {}
proc ::set_clock_uncertainty {args} {}
proc ::set_driving_cell {args} {}
proc ::set_max_delay {args} {}
proc ::set_min_delay {args} {}
set failed [catch {read_sdc $::env(HOC_SDC)} message]
foreach command $set_aside {
  rename ::$command {}
  rename ::hoc_saved_$command ::$command
}
if {$failed} {
  error "reading $::env(HOC_SDC): $message"
}
set_propagated_clock [all_clocks]

# Every port but the clocks and the constants must have got a clock.
set untimed {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![dict exists $port_clocks $name] && $name ni $clock_ports && $name ni $constant_ports} {
    lappend untimed $name
  }
}
if {[llength $untimed] || ![dict size $port_clocks]} {
  error "[llength $untimed] ports without a clock in $::env(HOC_SDC): [lrange $untimed 0 9]"
}

# Every port starts or ends at 0 against its clock, so an input's setup requirement is the period less
# its slack, its hold requirement the negative of its hold slack, and an output's clock-to-output delay
# is the period less its slack (late) or its hold slack (early).
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Parasitics come after the loads, which are otherwise timed wrongly until the SPEF is read again.
if {$side eq "block"} {
  read_spef $::env(HOC_SPEF)
  report_parasitic_annotation
}

proc hoc_figure {value} {
  if {abs($value) > 1e9} {
    return none
  }
  return [format %.3f $value]
}

set output [open $::env(HOC_FIGURES) w]
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  # An input whose net reaches no pin (ahb_htrans[0]) shows a slack of 0 in the block.
  set unread [expr {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets $name]]]}]
  foreach rf {rise fall} {
    set setup_slack [get_property $port slack_max_$rf]
    set hold_slack [get_property $port slack_min_$rf]
    if {$unread} {
      puts $output "$name $clock setup_$rf none"
      puts $output "$name $clock hold_$rf none"
    } elseif {[get_property $port direction] eq "input"} {
      puts $output "$name $clock setup_$rf [hoc_figure [expr {$period - $setup_slack}]]"
      puts $output "$name $clock hold_$rf [hoc_figure [expr {-$hold_slack}]]"
    } else {
      puts $output "$name $clock late_$rf [hoc_figure [expr {$period - $setup_slack}]]"
      puts $output "$name $clock early_$rf [hoc_figure $hold_slack]"
    }
  }
}
close $output
puts "check_liberty_views $side $corner: [dict size $port_clocks] ports timed"
