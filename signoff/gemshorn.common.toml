# Shared by both speed grades. Budgets of the test enable, the clocks and resets in the functional modes, and
# of every port in the shift mode (30% of the scan period outside the block).
[[timing.port]]
name = "test_mode"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"
optional = true

[[timing.port]]
name = "clk_*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

# CROSSINGS
# The register handshake and the resets (specification, section "Register handshake and resets").
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.acknowledge_toggle", "u_clock_reset.window_done", "u_clock_reset.core_reset", "u_clock_reset.reg_reset"]
reason = "the request and acknowledge toggles, the core-ready level and each side's synchronized reset cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.field_data", "u_regs.field_address", "u_regs.field_write"]
to = ["u_regs.capture_data", "u_regs.capture_address", "u_regs.capture_write"]
reason = "the access fields are held from before the request toggle is launched until its acknowledge, and the core captures them on a change of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data"]
to = ["u_regs.reg_rdata"]
reason = "the read data is held from before the acknowledge toggle is launched until the next request, and the register side takes it on a change of the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "each reset pin asserts asynchronously into its own domain's two-flop synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the register port's tree to the core tree; it is transparent while the launching clock is low, so the next tree may capture late"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable field is at most 16 bits wide (interface note, register map), so the upper half of the 32-bit write data is not read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enables of inferred clock gates are added by the layout flow"
