# Detailed routing of the nets that a repair stage on the routed jialing_hoc has touched
#
# The router can stop with DRT-1231 on a pin of a net that the stage did not touch: in run P27 a scan
# enable pin beside the ECO hold stage's new buffers, and one beside a gate that the clock slew stage
# resized, in a trial on the routed database. A second detailed_route in the same session then left
# 55 router markers (run P27), so the stage instead adds the nets of the pins that the router names
# to the list in HOC_REROUTE and exits with status 75, and flow/scripts/eco_retry.sh runs it again
# from its input, with the wires of the listed nets destroyed as well.

# Nets listed by earlier attempts of this stage, to be routed again with the stage's own
proc hoc_reroute_nets {} {
  if {![info exists ::env(HOC_REROUTE)] || ![file exists $::env(HOC_REROUTE)]} {
    return {}
  }
  set handle [open $::env(HOC_REROUTE)]
  set names [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
  foreach name $names {
    if {[[hoc_block] findNet $name] eq "NULL"} {
      error "$::env(HOC_REROUTE) names $name, which is not a net of the block"
    }
  }
  puts "nets routed again after earlier stops on DRT-1231: [llength $names] ($names)"
  return $names
}

proc hoc_detailed_route {stage drc_report output_base} {
  set block [hoc_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -output_maze $output_base.maze.log -verbose 1} message]
  set messages [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![string match *DRT-1231* $message] || ![info exists ::env(HOC_REROUTE)]} {
    error $message
  }
  set listed [hoc_reroute_nets]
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
    set name [[$iterm getNet] getName]
    if {$name ni $listed && $name ni $more} {
      lappend more $name
    }
  }
  if {![llength $more]} {
    error "$stage: detailed_route stopped with DRT-1231 on no net that is not routed again already: $message"
  }
  set handle [open $::env(HOC_REROUTE) a]
  puts $handle [join $more "\n"]
  close $handle
  puts "$stage: detailed_route stopped with DRT-1231; the stage runs again with these nets routed too: $more"
  exit 75
}
