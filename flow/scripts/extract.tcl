# Parasitics of a routed jialing_hoc, extracted from its wires into a SPEF
# The database is not written again, since extraction drops the router's patches.
source $::env(HOC_ROOT)/flow/scripts/common.tcl
read_db $::env(HOC_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $hoc_platform/rcx_patterns.rules
write_spef $::env(HOC_OUTPUT)
