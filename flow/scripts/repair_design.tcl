# Electrical repair of jialing_hoc after global placement
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load
set block [hoc_block]
estimate_parasitics -placement

# Every switching port gets its own buffer. buffer_ports leaves out inputs under case analysis, so
# the test inputs get theirs by insert_buffer, which crashes unless it is given the new names.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port {scan_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  if {[$net getITermCount] > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_input_buffer \
      -net_name ${port}_buffered
  }
}

# Case analysis holds scan_en at 0, and the repair leaves constant nets alone. Its fan-out to every scan
# flop and clock gate is timed in shift, so the net is repaired here with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
hoc_global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
hoc_write
