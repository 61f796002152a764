# Verilog netlist of a stitched database for the scan shift simulation
read_db $::env(HOC_INPUT)
write_verilog $::env(HOC_OUTPUT)
