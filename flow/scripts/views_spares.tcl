# Spare map of jialing_hoc for metal-only fixes, from the final layout
source $::env(HOC_ROOT)/flow/scripts/common.tcl
read_db $::env(HOC_INPUT)

set classes {inv buf nand2 nor2 and2 or2 xor2 xnor2 aoi21 oai21 ao22 aoi22 flop tielo tiehi}
set rows {}
foreach inst [[hoc_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_i([0-9]{2})_(tielo|tiehi)$} $name -> island class] &&
      ![regexp {^spare_i([0-9]{2})_([a-z0-9]+)_[1-9][0-9]*$} $name -> island class]} {
    error "spare name $name is out of the naming scheme"
  }
  if {$class ni $classes} {
    error "spare $name is of no known class"
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "spare $name is not placed"
  }

  set clock_net ""
  if {$class eq "flop"} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      error "spare flop $name has no clock net"
    }
    set clock_net [[$clock getNet] getName]
  }

  set box [$inst getBBox]
  lappend rows [list $name [format "%s,%s,%s,%d,%.3f,%.3f,%s" $name [[$inst getMaster] getName] $class [scan $island %d] \
                  [hoc_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [hoc_um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
                  $clock_net]]
}
if {![llength $rows]} {
  error "no spare cells in $::env(HOC_INPUT)"
}

set handle [open $::env(HOC_OUTPUT) w]
fconfigure $handle -translation lf
puts $handle "# Spare cells of jialing_hoc, written by flow/scripts/views_spares.tcl from the final layout"
puts $handle "instance,master,class,island,x_um,y_um,clock_net"
foreach row [lsort -ascii -index 0 $rows] {
  puts $handle [lindex $row 1]
}
close $handle
puts "spare map: [llength $rows] cells in $::env(HOC_OUTPUT)"
