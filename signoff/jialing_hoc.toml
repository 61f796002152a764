# Jialing-HOC sign-off configuration of the block jialing_hoc
include = ["signoff/jialing_hoc.limits.toml", "signoff/jialing_hoc.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/jialing_hoc.v"
odb = "build/final/jialing_hoc.odb"
gds = "build/final/jialing_hoc.gds"

# hand-off views, built by make views from the final layout and committed under views/
[[rebuilt]]
committed = "views/jialing_hoc.lef"
built = "build/views/jialing_hoc.lef"

[[rebuilt]]
committed = "views/jialing_hoc_??.lib"
built = "build/views/jialing_hoc_??.lib"

[[rebuilt]]
committed = "views/jialing_hoc_??_early.lib"
built = "build/views/jialing_hoc_??_early.lib"

[[rebuilt]]
committed = "views/jialing_hoc_*.sdc"
built = "build/views/jialing_hoc_*.sdc"

[[rebuilt]]
committed = "views/jialing_hoc.m_video_order.csv"
built = "build/views/jialing_hoc.m_video_order.csv"

[[rebuilt]]
committed = "views/jialing_hoc.spares.csv"
built = "build/views/jialing_hoc.spares.csv"

# release 1.2 FRAME_START checks of the bench, each shown failing on a planted RTL bug
[[fault]]
patch = "tests/cases/fault_frame_start_early_sof.patch"
fails = "bench:run/test=ahb,seed=7,frame_start"

[[fault]]
patch = "tests/cases/fault_frame_start_irq_boundary.patch"
fails = "bench:run/test=reset_sweep,seed=5,frame_start"

[[fault]]
patch = "tests/cases/fault_frame_start_enable_reset.patch"
fails = "bench:run/test=reset_sweep,seed=5,frame_start"

[[fault]]
patch = "tests/cases/fault_frame_start_read_boundary.patch"
fails = "bench:run/test=ahb,seed=7,frame_start"

# the random start check (the bench's runs on the RTL from random register contents before the
# resets), shown failing on a lost reset that a start from zeros hides
[[fault]]
name = "gain_state_reset"
patch = "tests/cases/fault_gain_state_reset.patch"
command = "make random-start-check"
says = "RANDOM-START FAIL"

# release 1.3 power targets on the locked workload, and the cell area of release 1.2
[[goal]]
figure = "power_mw"
max = 58.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 27.2

[[goal]]
figure = "clock_power_mw"
max = 6.4

[[goal]]
figure = "leakage_power_mw"
max = 0.80

[[goal]]
figure = "cell_area_um2"
max = 11683
