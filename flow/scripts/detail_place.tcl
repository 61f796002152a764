# Detailed placement of jialing_hoc
source $::env(HOC_ROOT)/flow/scripts/common.tcl
hoc_load

detailed_placement
optimize_mirroring
check_placement -verbose
hoc_check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
hoc_write
