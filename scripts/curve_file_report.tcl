# Cell area and worst read-path slack of the curve file, at the slow corner
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load
estimate_parasitics -placement

set area 0.0
set cells 0
set flops 0
set read_endpoints {}
foreach inst [[hoc_block] getInsts] {
  set name [$inst getName]
  if {![string match "u_curve_file/*" $name]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {$area + [hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
  incr cells
  if {[$master isSequential]} {
    incr flops
  }
  # entry registers of the nine read ports
  if {[string match "*g_port*read_q*" $name]} {
    lappend read_endpoints [get_pins -of_objects [get_cells $name] -filter "direction==input && name==D"]
  }
}

# A curve file without its read registers means the netlist lost the module's names.
if {$cells == 0 || [llength $read_endpoints] != 216} {
  error "curve file: $cells cells and [llength $read_endpoints] read registers, expected 216"
}
set worst [lindex [find_timing_paths -path_delay max -to $read_endpoints] 0]
set slack [get_property $worst slack]
set line [format "curve file  %d cells (%d sequential), %.1f um2, worst read-path slack %.1f ps from %s" \
            $cells $flops $area $slack [get_full_name [get_property $worst startpoint]]]
puts $line
set report [open $::env(HOC_REPORT) w]
puts $report $line
close $report
report_checks -path_delay max -to $read_endpoints -format full -digits 1
