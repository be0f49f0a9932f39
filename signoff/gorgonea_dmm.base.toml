# gorgonea_dmm, the top: what every layout of it is judged by, included by
# signoff/gorgonea_dmm.toml (release 1.0), signoff/gorgonea_dmm_trim.toml
# (release 1.1) and signoff/gorgonea_dmm_recover.toml (release 1.2). Each
# names the tile's views that its layout was built with.
design = "designs/gorgonea_dmm.json"

# The timing audit of the top in func at SS did not finish within the
# default time-out on a shared machine, so every time-out is tripled.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/gorgonea_dmm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gorgonea_dmm.sdc"]

# Drivers and loads of every port; the shares are the locked ones, and scan
# ports take half the period of their chain's clock.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 50]
output_pct = [0, 50]

# SRAMs: the kit's views, with the project's simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Resets are asynchronous at the pins and reach the logic through two-flop
# synchronizers with an asynchronous clear.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each has its own synchronizer"

# Register port handshake between cfg_clk and clk (Gorgonea-DMM clocking,
# Register port crossing): the request and the acknowledge each pass a two-flop
# synchronizer, and the address, write data and read data are held while
# the synchronized side takes them.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack", "u_reg_port.link_request"]
reason = "acknowledge and request levels of the register port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_n"]
reason = "the core domain's reset state reaches the configuration side only through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
to = ["u_reg_port.w_rdata"]
reason = "read data held in clk from the access until the request falls; cfg_clk takes it when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.link_wdata", "u_reg_port.link_write", "u_reg_port.link_addr"]
to = ["u_reg_port.accept", "u_reg_port.base_high", "u_reg_port.base_low", "u_reg_port.error", "u_reg_port.error_info", "u_reg_port.core_rdata"]
reason = "address, write flag and data held in cfg_clk while the request is raised; clk takes them only in the access cycle after the synchronized request"

# Scan: the spine's flops are swapped for scan twins and stitched into chains
# 8 to 10 by the layout flow; the tiles' chains are wired in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the spine's scan swap and chains are database edits of the layout flow"

# Unreachable branches
[[coverage.exclude]]
module = "dmm_result_unit"
text = ["default: begin"]
reason = "state_q is reset to IDLE and only ever loaded with IDLE, DIVIDE or OFFER, so the fourth code of the two-bit state never occurs"

[[coverage.exclude]]
module = "dmm_result_unit"
text = ["if (lane_q == LANE_W'(l))", "if (next_lane == LANE_W'(l))"]
reason = "with LANES_PER_TILE = 1 lane_q is reset to lane 0 and only loaded from next_lane, which is lane_q or the only lane 0, so the compare with the only lane never fails"

[[coverage.exclude]]
module = "dmm_feeder"
text = ["if (go_final)"]
reason = "the top ties start_passes_m1 to 0, so bank_repeat stays 0 and every go is the final one of its bank"

[[coverage.exclude]]
module = "dmm_fp32_sub"
text = ["default: far_pick = 2'd3;"]
reason = "far_shift is only 0, 1 or 2, and a carry with far_shift 2 needs sum1[25], but an addition sums two 24-bit mantissas with no carry in, so sum1 = sum0 + 1 is at most 2^25 - 1"

# Bit 263 of a North return is reserved and ignored (Gorgonea-DMM interface,
# North returns), so nothing reads it.
[[allow]]
what = "unread_input"
names = ["n_ret_data[263]"]
reason = "reserved bit of the North return, ignored by the block as the interface specifies"
