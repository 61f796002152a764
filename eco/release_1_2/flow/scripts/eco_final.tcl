# Final database, DEF and netlist of the release 1.2 ECO
#
# No cell was added or moved, so the fillers of 1.1 stand and the block has no metal fill to redo.
# The stage checks that placement is still legal and every supply pin is connected.
source $::env(HOC_ROOT)/flow/scripts/common.tcl

hoc_load
set output_base [file rootname $::env(HOC_OUTPUT)]

check_placement -verbose
hoc_check_supplies

hoc_write
write_def $output_base.def
write_verilog $output_base.v
