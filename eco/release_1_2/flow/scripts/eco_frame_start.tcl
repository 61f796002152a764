# Release 1.2 metal-only ECO: STATUS.FRAME_START and IRQ_ENABLE bit 5 on spare island 24
#
# Every join is found from the release 1.1 netlist's register and port names before anything is
# drawn, and the stage fails if one is missing or is not the cell that the patch was drawn for. The
# spare cells are rewired in place, so no cell is added, removed, resized or moved. The wires of every
# net whose pins change are destroyed here; eco_route.py routes them with all other wiring held.
source $::env(HOC_ROOT)/flow/scripts/common.tcl

hoc_load
set block [hoc_block]
set output_base [file rootname $::env(HOC_OUTPUT)]

# Instances by their RTL register name, since odb keeps synthesis's escaped brackets and the
# mapping suffix ($_SDFF_PP0_ and the like)
proc eco_register {rtl_name} {
  set found {}
  foreach inst [[hoc_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regsub {\$_[A-Z0-9_]+_$} $name "" bare] && $bare eq $rtl_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: register $rtl_name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

# The cell that drives a net, checked against the master that the patch was drawn for
proc eco_driver {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match $pattern $master]} {
        error "eco: [$net getName] is driven by $master, not $pattern"
      }
      return $inst
    }
  }
  error "eco: [$net getName] has no driving cell"
}

# Nets that carry the same signal through buffers, from a root net down
proc eco_buffered_copies {root} {
  set copies [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[eco_pin $inst Y] getNet]
      if {$out ne "NULL"} {
        lappend copies $out
        lappend queue $out
      }
    }
  }
  return $copies
}

proc eco_distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set best [expr {min($best, hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y))}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set best [expr {min($best, hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y))}]
  }
  return $best
}

# The copy of a buffered signal that joins the island with the least new wire: the whole net is
# routed again, so the copy whose pins and the island span the smallest box
proc eco_nearest_copy {root x y} {
  set best ""
  foreach net [eco_buffered_copies $root] {
    if {[llength [$net getBTerms]]} continue
    set x1 $x
    set x2 $x
    set y1 $y
    set y2 $y
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set cost [expr {$x2 - $x1 + $y2 - $y1}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# Island 24 is the two-unit core_clk island among the register logic. The island at the register
# bridge (27) is on fabric_clk and is not used, since its flops would take core signals unsynchronized.
set island 24
set spare_prefix [format "spare_i%02d" $island]
set spares {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {![llength $spares]} {
  error "eco: island $island has no spare cells"
}
set island_x 0
set island_y 0
foreach inst $spares {
  lassign [$inst getLocation] x y
  set island_x [expr {$island_x + $x / double([llength $spares])}]
  set island_y [expr {$island_y + $y / double([llength $spares])}]
}
puts [format "eco: island %d, %d spare cells around (%.1f, %.1f) um" $island [llength $spares] \
        [hoc_um $island_x] [hoc_um $island_y]]
set flop [[$block findInst ${spare_prefix}_flop_1] findITerm CLK]
set island_clock [[$flop getNet] getName]
if {![string match *core_clk* $island_clock]} {
  error "eco: island $island is clocked by $island_clock, not core_clk"
}

# Joins, each found from a register or port name of release 1.1
set status_4 [eco_register u_regs/status_q\[4\]]
set enable_4 [eco_register u_regs/irq_enable_q\[4\]]
set irq_level [eco_register u_regs/irq_level]
set rdata_5 [eco_register u_regs/reg_rdata\[5\]]

# Status bit 4's next state is OA21(commit_apply, AOI21(write data, STATUS write strobe, bit), ~reset);
# the strobe is a NOR2 of the STATUS address decode (active low) and the write strobe (active low).
# The patch builds its own STATUS strobe from those two, as it does the IRQ_ENABLE strobe below.
set status_next [eco_driver [eco_net $status_4 D] OA21x*]
set status_keep [eco_driver [eco_net $status_next A2] AOI21x*]
set status_strobe [eco_driver [eco_net $status_keep A2] NOR2x*]
set join_status_select_n [eco_net $status_strobe A]
set join_status_write_n [eco_net $status_strobe B]

# IRQ_ENABLE bit 4's next state is OA211(write data, strobe, hold, ~reset); its strobe (active low)
# is an OR2 of the IRQ_ENABLE address decode (active low) and the write strobe (active low). The
# patch builds both register strobes of its own from the decodes and the write strobe, since the 1.1
# strobes' nets could not be routed again clean of their held neighbours at their loads' pins (corner
# spacing on M2 in every routing round).
set enable_next [eco_driver [eco_net $enable_4 D] OA211x*]
set enable_strobe [eco_driver [eco_net $enable_next A2] OR2x*]
set join_enable_select_n [eco_net $enable_strobe A]
set join_write_n [eco_net $enable_strobe B]
if {[$join_write_n getName] ne [$join_status_write_n getName]} {
  error "eco: the STATUS and IRQ_ENABLE strobes take different write strobes"
}

# irq_level's next state is AOI21(OA222(bits 2:0), OA22(bits 4:3), reset) through a buffer: the
# OR of the enabled bits, inverted, is the AND of A1 and A2, and B is the reset gating. The new term
# joins at A2, ahead of the reset.
set irq_buffer [eco_driver [eco_net $irq_level D] BUFx*]
set irq_gate [eco_driver [eco_net $irq_buffer A] AOI21x*]
set join_irq_term [eco_net $irq_gate A2]
eco_driver $join_irq_term OA22x*

# reg_rdata[5]'s next state is one OAI22 in which synthesis merged the read multiplexer with the load
# enable, so no net carries bit 5 of the local read data alone. The new read term therefore carries
# the load enable itself (read_start) and is ORed in at D: with read_start it is the STATUS or
# IRQ_ENABLE bit 5, whose 1.1 read value is 0, and without it the term is 0.
set rdata_next [eco_driver [eco_net $rdata_5 D] OAI22x*]
set rdata_hold [eco_driver [eco_net $rdata_next B1] AND3x*]
set join_read_start_n [eco_net $rdata_hold B]
set join_rdata_d [eco_net $rdata_5 D]

# Boundary decode, reset, scan_mode and write data bit 5: the buffered copy nearest the island
set join_boundary [$block findNet gain_load]
set join_reset [$block findNet rst]
set join_scan_mode [$block findNet scan_mode]
set join_wdata_5 [$block findNet reg_wdata\\\[5\\\]]
foreach name {join_boundary join_reset join_scan_mode join_wdata_5} {
  if {[set $name] eq "NULL"} {
    error "eco: no net for $name"
  }
}
set join_reset [eco_nearest_copy $join_reset $island_x $island_y]
set join_scan_mode [eco_nearest_copy $join_scan_mode $island_x $island_y]
set join_wdata_5 [eco_nearest_copy $join_wdata_5 $island_x $island_y]
set join_read_start_n [eco_nearest_copy $join_read_start_n $island_x $island_y]

puts "eco: joins"
foreach name {join_boundary join_reset join_scan_mode join_write_n join_wdata_5
              join_status_select_n join_enable_select_n join_read_start_n join_irq_term join_rdata_d} {
  set net [set $name]
  puts [format "  %-22s %-28s %3d pins, %5.1f um from the island" [string range $name 5 end] [$net getName] \
          [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
          [hoc_um [eco_distance $net $island_x $island_y]]]
}

# The patch: spare, function, and each pin's new net. Flops store the inverted bit, so that QN is the
# bit itself. New nets are named eco_*. Where two spares of a class were free, the one chosen is the
# one whose pins the held 1.1 wires over the island leave room to reach (aoi22_2, and aoi21_2 in
# place of a fourth NOR2).
set patch [list \
  flop_1  "frame_start_q, stored inverted"      [list D eco_frame_start_d_n QN eco_frame_start] \
  flop_2  "frame_start_enable_q, stored inverted" [list D eco_frame_start_enable_d_n QN eco_frame_start_enable] \
  nor2_1  "run = ~reset & ~scan_mode"            [list A $join_reset B $join_scan_mode Y eco_run] \
  aoi21_2 "STATUS write strobe, as a NOR2"       [list A1 $join_status_select_n A2 $join_status_select_n B $join_write_n Y eco_status_write] \
  nand2_1 "keep = ~(STATUS write & data bit 5)"  [list A eco_status_write B $join_wdata_5 Y eco_frame_start_keep] \
  and2_1  "hold = frame_start & keep"            [list A eco_frame_start B eco_frame_start_keep Y eco_frame_start_hold] \
  oai21_1 "~next = ~((boundary | hold) & run)"  [list A1 $join_boundary A2 eco_frame_start_hold B eco_run Y eco_frame_start_d_n] \
  nor2_3  "IRQ_ENABLE write strobe"              [list A $join_enable_select_n B $join_write_n Y eco_enable_write] \
  inv_3   "IRQ_ENABLE write strobe, inverted"    [list A eco_enable_write Y eco_enable_write_n] \
  ao22_1  "write ? data bit 5 : enable"          [list A1 eco_enable_write A2 $join_wdata_5 B1 eco_enable_write_n B2 eco_frame_start_enable Y eco_frame_start_enable_next] \
  nand2_2 "~next = ~(run & mux)"                 [list A eco_run B eco_frame_start_enable_next Y eco_frame_start_enable_d_n] \
  nand2_3 "~(frame_start & enable)"              [list A eco_frame_start B eco_frame_start_enable Y eco_irq_term_n] \
  and2_2  "irq term of bits 4:3, and bit 5"      [list A $join_irq_term B eco_irq_term_n Y eco_irq_term] \
  inv_4   "STATUS read select"                   [list A $join_status_select_n Y eco_status_select] \
  inv_5   "IRQ_ENABLE read select"               [list A $join_enable_select_n Y eco_enable_select] \
  aoi22_2 "~(bit 5 of the selected register)"    [list A1 eco_status_select A2 eco_frame_start B1 eco_enable_select B2 eco_frame_start_enable Y eco_read_n] \
  nor2_2  "read_start & bit 5"                   [list A $join_read_start_n B eco_read_n Y eco_read] \
  or2_1   "reg_rdata[5] next state"              [list A $join_rdata_d B eco_read Y eco_rdata_5_d] \
]

# Pins of the existing logic that move to a new net
set moved_pins [list \
  [$irq_gate findITerm A2] eco_irq_term \
  [$rdata_5 findITerm D] eco_rdata_5_d \
]

# Pin sets of every net before the change, to find the nets that change
proc eco_pin_sets {} {
  set sets {}
  foreach net [[hoc_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set sets [$net getName] [lsort $pins]
  }
  return $sets
}
set pins_before [eco_pin_sets]

proc eco_new_net {name} {
  set net [[hoc_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [hoc_block] $name]
    $net setSigType SIGNAL
  }
  return $net
}

set table [open $output_base.patch.csv w]
puts $table "# Spares used by the release 1.2 ECO, written by flow/scripts/eco_frame_start.tcl"
puts $table "instance,master,function,pin,net"
foreach {spare function pins} $patch {
  set inst [$block findInst ${spare_prefix}_$spare]
  if {$inst eq "NULL"} {
    error "eco: no spare ${spare_prefix}_$spare"
  }
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    if {![string match eco_* $net]} {
      set net [$block findNet [$net getName]]
    } else {
      set net [eco_new_net $net]
    }
    set iterm [eco_pin $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
      }
      $iterm disconnect
    }
    $iterm connect $net
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] "\"$function\"" $pin [$net getName]] ","]
  }
  puts [format "  %-22s %-20s %s" [$inst getName] [[$inst getMaster] getName] $function]
}
close $table
foreach {iterm name} $moved_pins {
  $iterm disconnect
  $iterm connect [eco_new_net $name]
}

# Every net whose pins changed loses its wires, and is listed for routing
set pins_after [eco_pin_sets]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
set list_file [open $output_base.nets.txt w]
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name [lsort $touched] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  puts $list_file $name
}
close $list_file

# The routing stage checks the rules over the changed nets' extent and 5 um around it
set margin [hoc_to_dbu 5.0]
set box_file [open $output_base.box.txt w]
puts $box_file [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
                  {expr {int($value)}}]
close $box_file
puts "eco: [llength $touched] nets changed: [lsort $touched]"

hoc_write
