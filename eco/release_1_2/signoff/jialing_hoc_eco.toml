# Jialing-HOC release 1.2 sign-off configuration: the STATUS.FRAME_START change as a metal-only ECO on
# the release 1.1 layout
include = ["signoff/jialing_hoc.limits.toml", "signoff/jialing_hoc.common.toml"]
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/jialing_hoc.v"
odb = "build/eco/final/jialing_hoc.odb"
gds = "build/eco/final/jialing_hoc.gds"

# The ECO starts from the release 1.1 final database and changes metal and vias only. Its new wires
# use M2 to M5, landing on the M1 pins through V1. The destroyed 1.1 wires of the joined nets reach M5
# (gain_load) and, at one via, M6 (the write strobe's net u_regs/net4076), so M1 to M6 and V1 to V5
# change. Sign-off's layers list names the layers held unchanged: V6 and everything above it.
[frozen]
start = "build/final/jialing_hoc.odb"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change on the spare cells of release 1.1"

# The ECO's own targets: no cell added, removed, resized or moved, and no net rerouted beyond the
# patch's own: the 29 nets whose pins the patch changes (18 new nets, 10 joined or cut nets of 1.1 and
# the island's tie-low net), as the ECO stage lists them in build/eco/route/jialing_hoc.patched.nets.txt.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 29

# hand-off views of release 1.2, built by make eco12-views from the ECO's final layout and committed
# under views_1_2/
[[rebuilt]]
committed = "views_1_2/jialing_hoc.lef"
built = "build/eco/views/jialing_hoc.lef"

[[rebuilt]]
committed = "views_1_2/jialing_hoc_??.lib"
built = "build/eco/views/jialing_hoc_??.lib"

[[rebuilt]]
committed = "views_1_2/jialing_hoc_??_early.lib"
built = "build/eco/views/jialing_hoc_??_early.lib"

[[rebuilt]]
committed = "views_1_2/jialing_hoc_*.sdc"
built = "build/eco/views/jialing_hoc_*.sdc"

[[rebuilt]]
committed = "views_1_2/jialing_hoc.m_video_order.csv"
built = "build/eco/views/jialing_hoc.m_video_order.csv"

[[rebuilt]]
committed = "views_1_2/jialing_hoc.spares.csv"
built = "build/eco/views/jialing_hoc.spares.csv"
