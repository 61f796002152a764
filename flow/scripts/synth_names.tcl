# Slang names every module after its instance. A module with a single instance gets its own name back,
# so that hoc_curve_file and the other units keep their names in the netlist.
set uniquified {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
  if {[regexp {^([^$]+)\$} $module -> base]} {
    dict lappend uniquified $base $module
  }
}
dict for {base modules} $uniquified {
  if {[llength $modules] == 1} {
    yosys rename [lindex $modules 0] $base
    yosys chtype -map [lindex $modules 0] $base
  }
}
