# Setup repair of jialing_hoc after placement
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# slews that the timing repair left over, with scan_en free as in the design repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
hoc_global_connect
detailed_placement
check_placement -verbose
hoc_check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
hoc_write
