# copied by make views from constraints/jialing_hoc_func.sdc, which sign-off reads for the mode func
# jialing_hoc functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# Scan is off in this mode. Shift is timed in its own mode, and capture runs at speed under these
# constraints.
set_case_analysis 0 [get_ports scan_mode]
# The scan enable is low in operation and in capture, so the flops and clock gates take their data.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get a wider derate than the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# core_clk: video in
set video_inputs [get_ports {s_video_tdata[*] s_video_tvalid s_video_tuser s_video_tlast}]
set_input_delay {*}$core_reference -max 356 $video_inputs
set_input_delay {*}$core_reference -min 0 $video_inputs
set_output_delay {*}$core_reference -max 356 [get_ports s_video_tready]
set_output_delay {*}$core_reference -min 0 [get_ports s_video_tready]

# core_clk: graphics in
set graphics_inputs [get_ports {s_gfx_tdata[*] s_gfx_tvalid s_gfx_tuser s_gfx_tlast}]
set_input_delay {*}$core_reference -max 444 $graphics_inputs
set_input_delay {*}$core_reference -min 0 $graphics_inputs
set_output_delay {*}$core_reference -max 444 [get_ports s_gfx_tready]
set_output_delay {*}$core_reference -min 0 [get_ports s_gfx_tready]

# core_clk: video out
set video_outputs [get_ports {m_video_tdata[*] m_video_tvalid m_video_tuser m_video_tlast}]
set_output_delay {*}$core_reference -max 311 $video_outputs
set_output_delay {*}$core_reference -min 0 $video_outputs
set_input_delay {*}$core_reference -max 311 [get_ports m_video_tready]
set_input_delay {*}$core_reference -min 0 [get_ports m_video_tready]

# fabric_clk: AHB-Lite and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fabric_reference -max 1375 $ahb_inputs
set_input_delay {*}$fabric_reference -min 0 $ahb_inputs
set_output_delay {*}$fabric_reference -max 1375 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0 $ahb_outputs

# test: chain 0 is the fabric domain, chains 1 to 7 the core domain. In this mode the test ports carry
# only capture paths, and each takes the budget of its neighbours on the west edge.
set_input_delay {*}$fabric_reference -max 1375 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_reference -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_reference -max 1375 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_reference -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_reference -max 356 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 356 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# crossings between core_clk and fabric_clk

# The clocks are asynchronous. Every path between them ends on a two-flop synchronizer or on data that
# a four-phase handshake holds stable, so we bound each to one period of the receiving clock and drop
# the hold check, which has no meaning between unrelated edges.
set_max_delay 889 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# hold between asynchronous clocks, as above
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The same bound in the other direction, at one fabric_clk period.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# hold between asynchronous clocks, as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# resets

# core_rst_n is asynchronous and reaches only its reset synchronizer. The input delay only gives the
# path a start, and the bound of one core_clk period replaces its check, with no hold check.
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous reset, as above
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n likewise, at one fabric_clk period
set_input_delay {*}$fabric_reference 0 [get_ports fabric_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
# asynchronous reset, as above
set_false_path -hold -from [get_ports fabric_rst_n]
