# Procedures that the routed-database repair stages share

# Each net's pins and each cell's place and master, to find what a repair touches
proc hoc_snapshot {} {
  set cells {}
  foreach inst [[hoc_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets {}
  foreach net [[hoc_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Cells added, moved or resized between two snapshots, and the nets on their pins or with new pins,
# as {count of cells} {net names}
proc hoc_touched {before after} {
  lassign $before cells_before nets_before
  lassign $after cells_after nets_after
  set block [hoc_block]
  set touched_cells 0
  set dirty {}
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
    incr touched_cells
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set dirty [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set dirty $name 1
    }
  }
  return [list $touched_cells [dict keys $dirty]]
}

# Router markers in the report of detailed_route, and signal nets with two pins or more but no wire.
# A net left open fails the stage after its database is written.
proc hoc_route_result {stage drc_report} {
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
  set open_nets {}
  foreach net [[hoc_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  hoc_write
  puts "$stage: $markers router markers, [llength $open_nets] nets without wires"
  if {[llength $open_nets]} {
    error "nets without wires: [lrange $open_nets 0 19]"
  }
}
