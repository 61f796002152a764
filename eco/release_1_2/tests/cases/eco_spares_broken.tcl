# Two faults in the release 1.2 spares, sourced by the ECO spare check through HOC_BREAK: a used
# spare's input back on its tie net, and an unused spare's input on a logic net. Each prints the
# check and the subject that the report must name.
set block [ord::get_db_block]

# Tie nets and the unused gates are dont_touch, which stops odb from changing them.
proc broken_edit {objects script} {
  set states {}
  foreach object $objects {
    lappend states [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects state $states {
    $object setDoNotTouch $state
  }
}

proc broken_move {iterm net} {
  set old [$iterm getNet]
  set objects [list [$iterm getInst] $net]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  broken_edit $objects {
    $iterm disconnect
    $iterm connect $net
  }
  if {[$iterm getNet] ne $net} {
    error "eco_spares_broken: [$iterm getName] is not on [$net getName]"
  }
}

# used spare: the first gate input of the patch table
set handle [open $::env(HOC_PATCH_TABLE) r]
set used {}
set target ""
foreach line [lrange [split [read $handle] "\n"] 2 end] {
  set fields [split $line ,]
  lassign [list [lindex $fields 0] [lindex $fields end-1]] name pin
  if {$name eq ""} continue
  dict set used $name 1
  if {$target eq "" && ![string match *_flop_* $name] && [string match {[AB]*} $pin]} {
    set target [list $name $pin]
  }
}
close $handle
if {$target eq ""} {
  error "eco_spares_broken: no gate input in the patch table"
}
lassign $target name pin
regexp {^(spare_i[0-9]{2})_} $name -> prefix
set tie [$block findNet ${prefix}_lo]
if {$tie eq "NULL"} {
  error "eco_spares_broken: no net ${prefix}_lo"
}
broken_move [[$block findInst $name] findITerm $pin] $tie
puts "eco_spares_broken: used_tie $name"

# unused spare: the first NAND2 of another island, its input A on the first ordinary logic net
set candidates {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[regexp {^spare_i[0-9]{2}_nand2_[0-9]+$} $inst_name] && ![string match ${prefix}_* $inst_name] &&
      ![dict exists $used $inst_name]} {
    lappend candidates $inst_name
  }
}
if {![llength $candidates]} {
  error "eco_spares_broken: no unused NAND2 outside $prefix"
}
set spare [$block findInst [lindex [lsort $candidates] 0]]
set logic_net NULL
foreach net [$block getNets] {
  if {[regexp {^(spare_|eco_)} [$net getName]] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] ||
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
    set logic_net $net
    break
  }
}
if {$logic_net eq "NULL"} {
  error "eco_spares_broken: no logic net to connect to"
}
broken_move [$spare findITerm A] $logic_net
puts "eco_spares_broken: tie_input [$spare getName]"
