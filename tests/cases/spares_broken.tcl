# Six faults in the spare islands, each on a spare of its own island, sourced by the spare check
# through HOC_BREAK. Each fault prints the check and the subject that the report must name.
set block [ord::get_db_block]

proc broken_find {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spares_broken: no instance $name to break"
  }
  return $inst
}

proc broken_done {check subject} {
  puts "spares_broken: $check $subject"
}

# The gates and tie nets are dont_touch, which stops odb from changing them, so each fault lifts it
# for the one change and sets it again.
proc broken_edit {objects script} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

proc broken_destroy {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $nets} {
      lappend nets $net
    }
  }
  broken_edit $nets {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

# six islands, in name order
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_i[0-9]{2})_tielo$} [$inst getName] -> prefix]} {
    lappend islands $prefix
  }
}
set islands [lsort $islands]
if {[llength $islands] < 6} {
  error "spares_broken: [llength $islands] spare islands, six needed"
}
lassign $islands resize_island destroy_island input_island output_island clock_island class_island

# resized gate
set inst [broken_find ${resize_island}_nand2_1]
set master_name [[$inst getMaster] getName]
if {![regsub {^NAND2x1_} $master_name {NAND2x2_} larger_name]} {
  error "spares_broken: ${resize_island}_nand2_1 is $master_name, not an x1 NAND2"
}
set larger [[ord::get_db] findMaster $larger_name]
if {$larger eq "NULL"} {
  error "spares_broken: no master $larger_name"
}
broken_edit $inst {
  if {![$inst swapMaster $larger]} {
    error "spares_broken: swapMaster to $larger_name refused on [$inst getName]"
  }
}
broken_done resized [$inst getName]

# missing gate
broken_destroy [broken_find ${destroy_island}_inv_1]
if {[$block findInst ${destroy_island}_inv_1] ne "NULL"} {
  error "spares_broken: ${destroy_island}_inv_1 is still there"
}
broken_done missing ${destroy_island}_inv_1

# open input
set inst [broken_find ${input_island}_aoi21_1]
set iterm [$inst findITerm A1]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "spares_broken: ${input_island}_aoi21_1 has no tied A1"
}
broken_edit [list $inst [$iterm getNet]] {
  $iterm disconnect
}
if {[$iterm getNet] ne "NULL"} {
  error "spares_broken: ${input_island}_aoi21_1/A1 is still connected"
}
broken_done tie_input [$inst getName]

# output on a design net: the first ordinary signal net with one driver and some loads
set inst [broken_find ${output_island}_or2_1]
set design_net NULL
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || \
        [$net isDoNotTouch] || [$net isSpecial]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers == 1 && $loads > 0} {
    set design_net $net
    break
  }
}
if {$design_net eq "NULL"} {
  error "spares_broken: no design net to connect to"
}
broken_edit $inst {
  [$inst findITerm Y] connect $design_net
}
if {[[$inst findITerm Y] getNet] ne $design_net} {
  error "spares_broken: ${output_island}_or2_1/Y is not on [$design_net getName]"
}
broken_done output [$inst getName]

# flop on the bare port net of its planned clock
set inst [broken_find ${clock_island}_flop_1]
set clock ""
set plan_file [open $::env(HOC_SPARE_PLAN) r]
foreach line [split [read $plan_file] "\n"] {
  set fields [split $line ,]
  if {[lindex $fields 0] eq "${clock_island}_flop_1"} {
    set clock [lindex $fields 4]
  }
}
close $plan_file
set port [$block findBTerm $clock]
if {$clock eq "" || $port eq "NULL" || [$port getNet] eq "NULL"} {
  error "spares_broken: no planned clock port for ${clock_island}_flop_1"
}
set iterm [$inst findITerm CLK]
$iterm disconnect
$iterm connect [$port getNet]
broken_done clock [$inst getName]

# island without a NAND2
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${class_island}_nand2_* [$inst getName]]} {
    broken_destroy $inst
    incr removed
  }
}
if {!$removed} {
  error "spares_broken: no NAND2 in $class_island"
}
broken_done island_class $class_island
