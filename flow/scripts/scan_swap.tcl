# Scan flops for jialing_hoc
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load
set block [hoc_block]
set db [ord::get_db]

# scan_replace fails on ASAP7, so each DFFHQNx<n> becomes an SDFHx<n> of the same drive and Vt here.
# swapMaster refuses a master with more pins, so the flop is made again under its own name. SE goes to
# the scan_en port. SI takes the flop's own QN until the chains are stitched, which loads QN as a
# chain will and needs no tie net with thousands of sinks.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "$name has no net on $pin"
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
hoc_global_connect

set report [open [file dirname $::env(HOC_OUTPUT)]/scan_swap.txt w]
puts $report "scan flops swapped: $swapped"
dict for {name count} $kept {
  puts $report "other sequential cells: $count $name"
}
close $report
puts [exec cat [file dirname $::env(HOC_OUTPUT)]/scan_swap.txt]
if {!$swapped} {
  error "no flops swapped"
}

hoc_write
