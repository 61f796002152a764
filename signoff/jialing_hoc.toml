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
