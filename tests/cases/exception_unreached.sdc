
# bad input: no fabric_clk path ends on a video output
set_max_delay 889 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_ports m_video_tvalid]
