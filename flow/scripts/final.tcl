# Fill, supply connections and the final database of jialing_hoc
source $::env(HOC_ROOT)/flow/scripts/common.tcl

hoc_load
set block [hoc_block]
set output_base [file rootname $::env(HOC_OUTPUT)]

# Every row is filled, with plain fillers only, since decap cells added after routing can break
# spacing to the wires. The placer fills a gap with fillers of its neighbours' threshold voltage.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
hoc_global_connect
check_placement -verbose
hoc_check_supplies

# The DEF is the GDS stream's input. Both are written before any extraction.
hoc_write
write_def $output_base.def
write_verilog $output_base.v
