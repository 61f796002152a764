# Scan chain helpers shared by the stitch and order stages

# cell kinds, from the Liberty
proc hoc_scan_kind {master} {
  global hoc_scan_kinds
  set name [$master getName]
  if {![info exists hoc_scan_kinds($name)]} {
    set kind other
    set cell [get_lib_cells -quiet */$name]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set kind gate
    } elseif {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      set kind scan
    } elseif {[llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
      set kind buffer
    } elseif {[llength $cell] && [get_property [lindex $cell 0] is_inverter]} {
      set kind inverter
    } elseif {[regexp {^TIE} $name]} {
      set kind tie
    }
    set hoc_scan_kinds($name) $kind
  }
  return $hoc_scan_kinds($name)
}

proc hoc_scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc hoc_scan_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc hoc_scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Port behind a clock pin, through clock gates, buffers and inverters: {port inversions}
proc hoc_scan_clock_root {iterm} {
  global hoc_scan_roots
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName] has no clock net"
  }
  set key [$net getName]
  if {[info exists hoc_scan_roots($key)]} {
    return $hoc_scan_roots($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [list [$bterm getName] 0]
    }
  }
  if {$root eq ""} {
    set driver [hoc_scan_driver $net]
    if {$driver eq "NULL"} {
      error "clock net $key has no driver"
    }
    set inst [$driver getInst]
    switch [hoc_scan_kind [$inst getMaster]] {
      gate {
        set root [hoc_scan_clock_root [$inst findITerm CLK]]
      }
      buffer {
        set root [hoc_scan_clock_root [hoc_scan_input $inst]]
      }
      inverter {
        lassign [hoc_scan_clock_root [hoc_scan_input $inst]] port inversions
        set root [list $port [expr {$inversions + 1}]]
      }
      default {
        error "clock net $key is driven by [$inst getName] ([[$inst getMaster] getName]), not a gate, buffer or inverter"
      }
    }
  }
  set hoc_scan_roots($key) $root
  return $root
}

proc hoc_scan_center {inst} {
  set box [$inst getBBox]
  return [list [hoc_um [expr {([$box xMin] + [$box xMax]) / 2}]] [hoc_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc hoc_scan_port_center {name} {
  set box [[[hoc_block] findBTerm $name] getBBox]
  return [list [hoc_um [expr {([$box xMin] + [$box xMax]) / 2}]] [hoc_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Scan flops by domain: {domain {{x y inst} ...}}
# Spare cells (flow/scripts/spares.tcl) are on no chain: their scan pins stay tied.
proc hoc_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc hoc_scan_flops {} {
  set flops {}
  foreach inst [[hoc_block] getInsts] {
    if {[hoc_scan_kind [$inst getMaster]] ne "scan" || [hoc_is_spare $inst]} continue
    if {[$inst findITerm QN] eq "NULL"} {
      error "[$inst getName] has no QN, and the chains assume that every stage inverts"
    }
    lassign [hoc_scan_clock_root [$inst findITerm CLK]] port inversions
    if {$port ni {core_clk fabric_clk}} {
      error "[$inst getName] is clocked from $port"
    }
    if {$inversions % 2} {
      error "[$inst getName] takes the falling edge of $port"
    }
    dict lappend flops $port [list {*}[hoc_scan_center $inst] $inst]
  }
  return $flops
}

# Synchronizer first stages must not drive scan_out, since their output may be metastable. They are
# the first flop of each synchronizer wrapper, and any flop whose D comes through buffers or
# inverters from a flop of the other domain or straight from a reset port.
proc hoc_scan_first_stages {domain_of} {
  set first_stages {}
  dict for {inst domain} $domain_of {
    if {[string match */stage1_q* [$inst getName]]} {
      dict set first_stages $inst 1
      continue
    }
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        if {[[lindex [$net getBTerms] 0] getName] in {core_rst_n fabric_rst_n}} {
          dict set first_stages $inst 1
        }
        break
      }
      set driver [hoc_scan_driver $net]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      set kind [hoc_scan_kind [$source getMaster]]
      if {$kind eq "scan"} {
        if {[dict get $domain_of $source] ne $domain} {
          dict set first_stages $inst 1
        }
        break
      }
      if {$kind ni {buffer inverter}} break
      set net [[hoc_scan_input $source] getNet]
    }
  }
  return $first_stages
}

# Next scan input or scan_out port below a chain net, through buffers: {flop inst} or {port name}
proc hoc_scan_next {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [hoc_scan_kind [$inst getMaster]]
      if {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {$kind eq "buffer"} {
        lappend nets [list [[hoc_scan_output $inst] getNet] $inversions]
      } elseif {$kind eq "inverter"} {
        lappend nets [list [[hoc_scan_output $inst] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "a chain net reaches [llength $found] scan inputs or ports: $found"
  }
  if {[lindex $found 0 2] % 2} {
    error "a chain net passes an odd number of inverters to [lindex $found 0 1]"
  }
  return [lrange [lindex $found 0] 0 1]
}

# Flops of one chain from its scan_in to its scan_out, through buffers
proc hoc_scan_walk {chain limit} {
  set net [[[hoc_block] findBTerm scan_in\[$chain\]] getNet]
  set walked {}
  while 1 {
    lassign [hoc_scan_next $net] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $object"
      }
      break
    }
    if {[llength $walked] > $limit} {
      error "chain $chain runs past its $limit flops"
    }
    lappend walked $object
    set net [[$object findITerm QN] getNet]
  }
  return $walked
}

# Writes the chain list and returns, for each chain, {flops domain wire_um last_stage}. The wire is
# flop to flop, port to port, in straight Manhattan runs.
proc hoc_scan_write_chains {path order domain_of} {
  set chain_file [open $path w]
  puts $chain_file "chain,position,instance,domain"
  set lengths {}
  dict for {chain walked} $order {
    set point [hoc_scan_port_center scan_in\[$chain\]]
    set wire 0
    set position 1
    foreach inst $walked {
      set domain [dict get $domain_of $inst]
      if {$domain ne [expr {$chain ? "core_clk" : "fabric_clk"}]} {
        error "chain $chain holds [$inst getName] of $domain"
      }
      set name [string map {\\ {}} [$inst getName]]
      puts $chain_file "$chain,$position,$name,$domain"
      set next [hoc_scan_center $inst]
      set wire [expr {$wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
      set point $next
      incr position
    }
    set next [hoc_scan_port_center scan_out\[$chain\]]
    set wire [expr {$wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
    dict set lengths $chain [list [llength $walked] [lindex [split [dict get $domain_of [lindex $walked 0]] _] 0] $wire \
      [string map {\\ {}} [[lindex $walked end] getName]]]
  }
  close $chain_file
  return $lengths
}
