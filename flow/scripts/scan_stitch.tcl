# Scan chains of jialing_hoc, stitched by placement
source $::env(HOC_ROOT)/flow/scripts/common.tcl
source $::env(HOC_ROOT)/flow/scripts/scan_common.tcl
hoc_load
set block [hoc_block]
set output_dir [file dirname $::env(HOC_OUTPUT)]

# Serpentine over an even number of strips, so that a chain starts and ends on the side of its
# ports. The strip height sqrt(3 w h / n) balances the runs along the strips against the zigzag
# inside them. The first strip is the one nearest the ports.
proc hoc_scan_serpentine {flops port_y} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lappend xs [lindex $flop 0]
    lappend ys [lindex $flop 1]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1.0)}]
  set height [expr {max($y_max - $y_min, 1.0)}]
  set pitch [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
  set strips [expr {max(2, 2 * round($height / $pitch / 2.0))}]
  set strip_height [expr {$height / $strips}]
  set downward [expr {abs($port_y - $y_max) < abs($port_y - $y_min)}]
  array set members {}
  foreach flop $flops {
    lassign $flop x y inst
    set index [expr {min($strips - 1, int(($y - $y_min) / $strip_height))}]
    if {$downward} {
      set index [expr {$strips - 1 - $index}]
    }
    lappend members($index) [list $x $inst]
  }
  set order {}
  for {set index 0} {$index < $strips} {incr index} {
    if {![info exists members($index)]} continue
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -real -index 0 $direction $members($index)] {
      lappend order [lindex $member 1]
    }
  }
  return $order
}

# scan flops and their domains
set flops [hoc_scan_flops]
dict for {domain members} $flops {
  puts "$domain: [llength $members] scan flops"
}
foreach domain {core_clk fabric_clk} {
  if {![dict exists $flops $domain]} {
    error "no scan flops in the $domain domain"
  }
}

set domain_of {}
dict for {domain members} $flops {
  foreach flop $members {
    dict set domain_of [lindex $flop 2] $domain
  }
}
set first_stages [hoc_scan_first_stages $domain_of]
puts "synchronizer first stages: [dict size $first_stages]"

# Chain 0 takes the fabric domain. The core domain is cut into seven bands of equal count from south
# to north, and the band order follows the order of scan_in[1] to scan_in[7] on the west edge.
set chains [dict create 0 [dict get $flops fabric_clk]]
set core_flops [lsort -real -index 1 [dict get $flops core_clk]]
set core_count [llength $core_flops]
set core_ports {}
for {set chain 1} {$chain <= 7} {incr chain} {
  lappend core_ports [list $chain [lindex [hoc_scan_port_center scan_in\[$chain\]] 1]]
}
set band 0
foreach entry [lsort -real -index 1 $core_ports] {
  set first [expr {($band * $core_count) / 7}]
  set last [expr {(($band + 1) * $core_count) / 7 - 1}]
  dict set chains [lindex $entry 0] [lrange $core_flops $first $last]
  incr band
}

# order within each chain, then no synchronizer first stage at the end
set order {}
for {set chain 0} {$chain <= 7} {incr chain} {
  set port_y [lindex [hoc_scan_port_center scan_in\[$chain\]] 1]
  set members [hoc_scan_serpentine [dict get $chains $chain] $port_y]
  set last [expr {[llength $members] - 1}]
  set index $last
  while {$index >= 0 && [dict exists $first_stages [lindex $members $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set members [list {*}[lreplace $members $index $index] [lindex $members $index]]
  }
  dict set order $chain $members
}

# Cells before stitching, for the count of what was added
set before {}
foreach inst [$block getInsts] {
  dict incr before [[$inst getMaster] getName]
}

# Stitch. Each SI leaves the flop's own QN, which scan_swap.tcl gave it, for the QN before it.
set ties_removed 0
for {set chain 0} {$chain <= 7} {incr chain} {
  set in_port [$block findBTerm scan_in\[$chain\]]
  set out_port [$block findBTerm scan_out\[$chain\]]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in\[$chain\]]
    $in_port connect $in_net
  }
  if {[$in_net getITermCount]} {
    error "scan_in\[$chain\] already has loads"
  }
  set previous $in_net
  foreach inst [dict get $order $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out to 0, in front of any port buffer. The tie cell goes, and the last QN takes
  # its place.
  set net [$out_port getNet]
  set load $out_port
  while 1 {
    set driver [hoc_scan_driver $net]
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\] has no driver"
    }
    set source [$driver getInst]
    set kind [hoc_scan_kind [$source getMaster]]
    if {$kind eq "tie"} break
    if {$kind ne "buffer"} {
      error "scan_out\[$chain\] is driven by [$source getName] ([[$source getMaster] getName]), not a tie cell"
    }
    set load [hoc_scan_input $source]
    set net [$load getNet]
  }
  $load disconnect
  $load connect $previous
  if {[$net getITermCount] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
    incr ties_removed
  }
}
puts "tie cells removed: $ties_removed"

# Ports get their buffers from buffer_ports in the design repair, which would buffer a port twice.
# Where that repair has run, the scan inputs get theirs here, and scan_out keeps the one it had.
set ports_buffered 1
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk fabric_clk} || $net eq "NULL"} continue
  if {[string match scan_in* [$bterm getName]]} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] != 1 || [hoc_scan_kind [[[lindex $loads 0] getInst] getMaster]] ne "buffer"} {
    set ports_buffered 0
  }
}
puts "ports buffered before this stage: [expr {$ports_buffered ? "yes" : "no"}]"
for {set chain 0} {$ports_buffered && $chain <= 7} {incr chain} {
  insert_buffer -net [[[$block findBTerm scan_in\[$chain\]] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name scan_in_${chain}_input_buffer -net_name scan_in_${chain}_buffered
  set driver [hoc_scan_driver [[$block findBTerm scan_out\[$chain\]] getNet]]
  if {$driver eq "NULL" || [hoc_scan_kind [[$driver getInst] getMaster]] ne "buffer"} {
    error "scan_out\[$chain\] has no port buffer, while the other ports have theirs"
  }
}

# scan_en tree. Left to repair_design, the enable becomes a string of some 20 large buffers with
# 2 ns of delay, so we build a tree by location: leaf buffers for groups of nearby SE pins, and
# levels above them until the port's buffer drives a few. Any tree that was there goes first.
proc hoc_scan_groups {items size} {
  set parts [expr {([llength $items] + $size - 1) / $size}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set cut [expr {round(double([llength $sorted]) * ($parts / 2) / $parts)}]
  return [list {*}[hoc_scan_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] {*}[hoc_scan_groups [lrange $sorted $cut end] $size]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads [$enable_net getITerms]
if {[llength $loads] == 1 && [hoc_scan_kind [[[lindex $loads 0] getInst] getMaster]] eq "buffer"} {
  set enable_net [[hoc_scan_output [[lindex $loads 0] getInst]] getNet]
}
set enable_loads {}
set old_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[hoc_scan_kind [$inst getMaster]] eq "buffer"} {
      lappend old_buffers $inst
      lappend nets [[hoc_scan_output $inst] getNet]
    } else {
      lappend enable_loads $iterm
    }
  }
}
foreach iterm $enable_loads {
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
foreach inst $old_buffers {
  set net [[hoc_scan_output $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan_en: [llength $enable_loads] loads, [llength $old_buffers] old buffers removed"

set items {}
foreach iterm $enable_loads {
  set inst [$iterm getInst]
  lappend items [list {*}[hoc_scan_center $inst] [$inst getName]/[[$iterm getMTerm] getName]]
}
set level 0
set group_size 24
while {[llength $items] > 12} {
  set next {}
  set index 0
  foreach group [hoc_scan_groups $items $group_size] {
    set pins {}
    set x 0
    set y 0
    foreach item $group {
      lappend pins [get_pins [lindex $item 2]]
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    # insert_buffer appends a number to both names, so they must differ before it, or a buffer and
    # a net can end up with one name, which Verilator refuses.
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
      -buffer_name scan_en_buffer_${level}_${index}_ -net_name scan_en_net_${level}_${index}_]
    lappend next [list $x $y [get_full_name $buffer]/A]
    incr index
  }
  puts "scan_en tree level $level: [llength $next] buffers"
  set items $next
  set group_size 12
  incr level
}

# The case analysis of the functional constraints holds scan_en at 0, and the repair leaves constant
# nets alone, so the case is lifted while the enable tree and the new chain nets are buffered.
hoc_global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
hoc_global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
hoc_check_supplies
estimate_parasitics -placement

# Walk each chain from its scan_in to its scan_out through buffers, as stitched and repaired, and
# hold it to the order above.
for {set chain 0} {$chain <= 7} {incr chain} {
  set expected [dict get $order $chain]
  set walked [hoc_scan_walk $chain [llength $expected]]
  if {$walked ne $expected} {
    error "chain $chain does not follow its order"
  }
  if {[dict exists $first_stages [lindex $walked end]]} {
    error "chain $chain ends on a synchronizer first stage"
  }
}
set lengths [hoc_scan_write_chains $output_dir/jialing_hoc.scan_chains.csv $order $domain_of]
set wire_total 0
dict for {chain entry} $lengths {
  set wire_total [expr {$wire_total + [lindex $entry 2]}]
}

# Every SE, of flops and clock gates, on scan_en through buffers only
proc hoc_scan_enabled {net} {
  global hoc_scan_enabled
  set key [$net getName]
  if {![info exists hoc_scan_enabled($key)]} {
    set hoc_scan_enabled($key) 0
    set driver [hoc_scan_driver $net]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} {
      set hoc_scan_enabled($key) 1
    } elseif {$driver ne "NULL" && [hoc_scan_kind [[$driver getInst] getMaster]] eq "buffer"} {
      set hoc_scan_enabled($key) [hoc_scan_enabled [[hoc_scan_input [$driver getInst]] getNet]]
    }
  }
  return $hoc_scan_enabled($key)
}

# Slew at every SE and SI pin, with scan_en free as in shift
set worst {}
set over {}
set enables_wrong 0
foreach inst [$block getInsts] {
  set kind [hoc_scan_kind [$inst getMaster]]
  if {$kind ni {scan gate} || [hoc_is_spare $inst]} continue
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || ![hoc_scan_enabled $enable]} {
    incr enables_wrong
  }
  set pins [expr {$kind eq "scan" ? {SE SI} : {SE}}]
  foreach pin $pins {
    set name [string map {\\ {}} [$inst getName]]/$pin
    set slew [get_property [get_pins [$inst getName]/$pin] slew_max]
    set group [expr {$kind eq "gate" ? "gate SE" : "flop $pin"}]
    if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slew $name]
    }
  }
}
set violations [sta::max_slew_violation_count]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set listed 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
    incr listed
    if {[regexp {/(SE|SI)$} $pin]} {
      lappend over $pin
    }
  }
}
if {$enables_wrong} {
  error "$enables_wrong SE pins are not on scan_en"
}
if {$listed != $violations} {
  error "report_check_types listed $listed of $violations slew violations in a form that this script reads"
}
set_case_analysis 0 [get_ports scan_en]

# cells added
set after {}
foreach inst [$block getInsts] {
  dict incr after [[$inst getMaster] getName]
}
set added {}
set added_area 0
dict for {name count} $after {
  set change [expr {$count - ([dict exists $before $name] ? [dict get $before $name] : 0)}]
  if {$change} {
    dict set added $name $change
    set master [[ord::get_db] findMaster $name]
    set added_area [expr {$added_area + $change * [hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
  }
}
dict for {name count} $before {
  if {![dict exists $after $name]} {
    dict set added $name [expr {-$count}]
    set master [[ord::get_db] findMaster $name]
    set added_area [expr {$added_area - $count * [hoc_um [$master getWidth]] * [hoc_um [$master getHeight]]}]
  }
}

set report [open $output_dir/scan_stitch.txt w]
puts $report [format "%-6s %-7s %7s %10s  %s" chain domain flops wire_um "last stage"]
dict for {chain entry} $lengths {
  lassign $entry count domain wire last
  puts $report [format "%-6d %-7s %7d %10.0f  %s" $chain $domain $count $wire $last]
}
puts $report [format "chain wire, flop to flop: %.0f um" $wire_total]
puts $report "synchronizer first stages kept off the chain ends: [dict size $first_stages]"
dict for {group entry} $worst {
  puts $report [format "worst slew at %-8s %7.1f ps at %s" $group {*}$entry]
}
puts $report "SE and SI pins over the slew limit: [llength $over] of $violations pins in all"
dict for {name count} $added {
  puts $report [format "cells %+d %s" $count $name]
}
puts $report [format "area added: %.2f um2" $added_area]
close $report
puts [exec cat $output_dir/scan_stitch.txt]
if {[llength $over]} {
  error "[llength $over] SE or SI pins over the slew limit, first [lindex $over 0]"
}

report_worst_slack -max
report_tns
hoc_write
