# Setup repair of jialing_hoc after placement
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load

estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
hoc_global_connect
detailed_placement
check_placement -verbose
hoc_check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
hoc_write
