# rmf_top timing configuration

[[mode]]
name = "func"
sdc = ["constraints/rmf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmf_top.shift.sdc"]

[timing]
max_slew_ns = 1.0
max_fanout = 8
# The longest bound, the shift period, is on rst_core_n into clk_reg in shift
# mode; every functional crossing is bounded by 7.407 ns.
max_delay_ns = 40.0

# Port environment
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 25

# Scan ports
[[timing.port]]
name = "scan_in*"
input_pct = [0, 25]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 25]

# Functional ports in shift mode
[[timing.port]]
name = "sp_*"
modes = ["shift"]
input_ns = [0.0, 2.95]
output_ns = [0.0, 2.95]

[[timing.port]]
name = "img_*"
modes = ["shift"]
input_ns = [0.0, 3.70]
output_ns = [0.0, 3.70]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Resets in shift mode
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_pct = [0, 25]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own rmf_reset_sync (u_core_reset, u_reg_reset)"

# Core reset into clk_reg
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync_out"]
modes = ["func"]
reason = "u_regs.u_core_reset_sync carries both edges of the synchronized core reset to the request and acknowledge flops"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode bypasses u_core_reset, so the pin itself feeds u_regs.u_core_reset_sync"

# Register port, clk_reg to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_capture"]
reason = "request level, synchronized by u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.we_capture", "u_regs.addr_capture", "u_regs.wdata_capture"]
reason = "captured write flag, address and data, loaded only while the port is idle and held until the done level returns, and used by the core only while the synchronized request is high"

# Register port, clk_core to clk_reg
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.done_core"]
reason = "done level, synchronized by u_regs.u_done_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core"]
reason = "read data, loaded on the clk_core edge that raises the done level and held, with no reset, until the next request is performed, and loaded into u_regs.rdata_capture only once the synchronized done level is high"

# Scan chain 19, clk_reg to clk_core
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
reason = "the lockup latch hands chain 19 to its first clk_core flop, whose scan input is used only in shift mode, where both clocks come from the tester in phase and the latch gives half a period of hold"

# Scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's four chains after global placement, and passes the partitions' chains through"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 19 passes from clk_reg flops to clk_core flops, so that the first clk_core flop takes the data half a cycle later"
