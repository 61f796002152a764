# Detailed routing of jialing_hoc on the global router's guides
source $::env(HOC_ROOT)/flow/scripts/common.tcl

hoc_load
set block [hoc_block]
set output_base [file rootname $::env(HOC_OUTPUT)]

# Signals on M2 to M7 (hoc_set_layers); M1 holds the cells' pins and rails, and M8 and M9 the
# supply straps.
set drc_report $output_base.drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -output_maze $output_base.maze.log -verbose 1

# the router's markers, one "violation type" line each
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $handle
}

# nets with pins and no wire
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}

hoc_write
puts "detailed route: $markers router markers, [llength $open_nets] nets without wires"
if {[llength $open_nets]} {
  error "nets without wires: [lrange $open_nets 0 19]"
}
