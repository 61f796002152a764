# Jialing-HOC sign-off configuration of the block jialing_hoc
include = "signoff/jialing_hoc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/jialing_hoc.v"
odb = "build/final/jialing_hoc.odb"
gds = "build/final/jialing_hoc.gds"

[[mode]]
name = "func"
sdc = ["constraints/jialing_hoc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jialing_hoc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# scan flops are swapped in and stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by the layout scripts after synthesis"

# Port budgets in the shift mode, which the locked limits give for func only. The functional ports
# keep their func budgets, and the test ports have 4 ns of the 10 ns shift period at each end, as the
# block plan states.
[[timing.port]]
name = ["s_video_*"]
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["s_gfx_*"]
modes = ["shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["m_video_*"]
modes = ["shift"]
input_ns = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The filter state is a rounded weighted mean of itself (at most 0xFFFF00 from its reset value of
# 0x100000) and a target of at most 0xFFFF << 8, so it never exceeds 0xFFFF00 and the pending gain
# never rounds up to 0x10000. The saturation is kept as a guard on that bound.
[[coverage.exclude]]
module = "hoc_gain_unit"
text = ["pending_q <= pending_rounded[16]"]
reason = "the filter state never exceeds 0xFFFF00, so the pending gain's saturation cannot be reached"
