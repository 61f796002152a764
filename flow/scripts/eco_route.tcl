# Detailed routing of the nets that a repair stage on the routed jialing_hoc has touched
#
# The router can stop with DRT-1231 on a pin of a net that the stage did not touch: in run P27 a scan
# enable pin beside the ECO hold stage's new buffers, and one beside a gate that the clock slew stage
# resized, in a trial on the routed database. Each such net's wire is destroyed as well, and the route
# starts again, up to four times. The pins come from the router's own messages, which the logger tees
# into a string.
proc hoc_detailed_route {stage drc_report output_base} {
  set block [hoc_block]
  set destroyed {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -output_maze $output_base.maze.log -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message] || $attempt >= 4} {
      error $message
    }
    set more {}
    foreach {line pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $messages] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, whose cell is not in the block"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "DRT-1231 names $pin, which is on no net"
      }
      set net [$iterm getNet]
      if {[$net getName] in $destroyed} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend destroyed [$net getName]
      lappend more [$net getName]
    }
    if {![llength $more]} {
      error "$stage: detailed_route stopped with DRT-1231 on no net that could be routed again: $message"
    }
    puts "$stage: detailed_route stopped with DRT-1231 (attempt $attempt); wires of [llength $more] more nets destroyed: $more"
  }
}
