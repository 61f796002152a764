# Timing of jialing_hoc's netlist view at one corner, under a hand-off SDC or under the block's own
# constraints (make views-sdc-check)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HOC_CORNER)
set kind $::env(HOC_KIND)
set sdc $::env(HOC_SDC)
set figures [open $::env(HOC_FIGURES) w]
source $::env(HOC_ROOT)/flow/scripts/checks.tcl

proc record {args} {
  global figures
  puts $figures [join $args " "]
  flush $figures
}

proc ps {value} {
  return [format %.3f $value]
}

# kit and netlist view
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$sram.lef
}
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] 0]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_verilog $::env(HOC_NETLIST)
link_design jialing_hoc

# The hand-off SDC must stand alone: nothing of the sign-off helper is loaded, and source fails while
# the file is read. The block's constraints are read as sign-off reads them, with the parasitics
# before them for at_mean_arrival, and again after them for the loads.
if {$kind eq "view"} {
  if {[namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne ""} {
    record error "the sign-off helper is loaded before the SDC"
    exit 1
  }
  rename ::source ::hoc_tcl_source
  proc ::source {args} {
    error "the SDC sources [lindex $args end]"
  }
  set failed [catch {hoc_read_sdc $sdc} message]
  rename ::source {}
  rename ::hoc_tcl_source ::source
} else {
  read_spef $::env(HOC_SPEF)
  set ::clock_tree_built 1
  set failed [catch {hoc_read_sdc $sdc} message]
  if {!$failed} {
    set_propagated_clock [all_clocks]
  }
}
if {$failed} {
  record error [string map {\n " "} $message]
  exit 1
}
read_spef $::env(HOC_SPEF)

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    record ideal_clock [get_name $clock]
  }
}

# Each kind of unconstrained or badly clocked path, with its first objects
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  record check_setup [string map {" " _} [lindex $problem 0]] [llength [lrange $problem 1 end]] {*}[lrange $problem 1 5]
}

proc worst {side args} {
  set path [lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return none
  }
  return [ps [get_property $path slack]]
}

# worst slacks: all paths, registers only, and each port group
record slack setup all [worst max]
record slack hold all [worst min]
set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
record slack setup registers [worst max {*}$registers]
record slack hold registers [worst min {*}$registers]
set groups {
  video {s_video_*}
  graphics {s_gfx_*}
  output {m_video_*}
  ahb {ahb_* irq}
  scan_chain_0 {scan_in[0] scan_out[0]}
  scan_chains_1_7 {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                   scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  scan_enable {scan_en}
  resets {core_rst_n fabric_rst_n}
}
set grouped {}
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  lappend grouped {*}$ports
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  if {[llength $inputs]} {
    record slack setup ${group}_in [worst max -from $inputs]
    record slack hold ${group}_in [worst min -from $inputs]
  }
  if {[llength $outputs]} {
    record slack setup ${group}_out [worst max -to $outputs]
    record slack hold ${group}_out [worst min -to $outputs]
  }
}
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach port [concat [all_inputs] [all_outputs]] {
  if {$port ni $grouped && [get_full_name $port] ni $clock_ports && [get_full_name $port] ni {scan_mode}} {
    record error "port [get_full_name $port] is in no group"
  }
}

# Clock arrival at the reference pins of the hand-off SDC, and, with the helper, the registers' mean
# and the pin that the helper chose at this corner
set handle [open $::env(HOC_VIEW_SDC)]
set view_text [read $handle]
close $handle
set pairs [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $view_text]
set references {}
foreach {match clock pin} $pairs {
  dict set references $clock $pin
}
proc arrival {pin} {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  return [list [ps $early] [ps $late] [ps [expr {($early + $late) / 2}]]]
}
dict for {clock pin} $references {
  record reference view $clock $pin {*}[arrival $pin]
}
if {$kind eq "constraints"} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    record reference helper $clock $pin {*}[arrival $pin]
    record mean $clock [ps [mean_clock_arrival $clock]]
  }
}
record done
close $figures
