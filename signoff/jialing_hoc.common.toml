# Jialing-HOC sign-off settings that release 1.1 and the release 1.2 ECO share: modes, macros, scan,
# port budgets of the shift mode, coverage, unread inputs and clock-domain crossings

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

# In func the scan ports carry nothing, and the constraints give them the budget of the domain they
# belong to: the AHB-Lite budget for chain 0, the video budget for chains 1 to 7.
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# The filter state is a rounded weighted mean of itself (at most 0xFFFF00 from its reset value of
# 0x100000) and a target of at most 0xFFFF << 8, so it never exceeds 0xFFFF00 and the pending gain
# never rounds up to 0x10000. The saturation is kept as a guard on that bound.
[[coverage.exclude]]
module = "hoc_gain_unit"
text = ["pending_q <= pending_rounded[16]"]
reason = "the filter state never exceeds 0xFFFF00, so the pending gain's saturation cannot be reached"

# AHB-Lite: the slave treats SEQ and NONSEQ alike, so only htrans[1] tells a transfer from IDLE or BUSY
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are handled alike, so htrans[0] is not needed"

# Clock-domain crossings, as the block plan describes them under Clocks and resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_fabric_reset_sync.stage1_q"]
reason = "each asynchronous reset input enters only its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_reg_bridge.ack", "u_regs.irq_level", "u_core_reset_sync.stage2_q"]
reason = "levels of the four-phase register handshake, the interrupt level and the core domain's reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_wdata", "u_ahb_slave.req_write"]
reason = "the access is held in the fabric domain while the request is high, and taken in the core domain only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.ack_rdata"]
reason = "read data settle a cycle before the acknowledge rises, and the fabric domain takes them only once the synchronized acknowledge has risen"
