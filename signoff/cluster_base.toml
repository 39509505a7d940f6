# Top sign-off settings of every release, grade and derivative

# Each configuration gives its modes and, in [vars], its lane's views and
# sign-off report.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axis*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# hardened lane
[[macro]]
name = "slc_lane"
lef = "$lane_lef"
gds = "$lane_gds"
lib = { slow = "$lane_lib_slow", typical = "$lane_lib_typical", fast = "$lane_lib_fast" }
report = "$lane_report"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location in the layout flow"

# Proved by make formal-answer at the documented clocks and reset widths; make
# bench-answer checks in every run that the branch stays unreached.
[[coverage.exclude]]
module = "slc_cfg_master"
text = ["if (answer_wanted) begin"]
reason = "The answer of an access in the core is dropped only if presetn reaches clk while the access runs, which the documented clocks rule out. The request toggle and the APB reset flag leave pclk flops through two-stage synchronisers of one depth, so presetn arrives with a request, which then never starts, or a pclk cycle (ten clk cycles) after it, when the access has ended within six, and a request taken while the core is reset is cleared before it restarts. Only synchronisers that resolve a cycle apart in silicon reach the branch."

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin, asserted at once and released through its own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset pin, asserted at once and released through its own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_rst.ready_core", "u_rst.reset_apb"]
modes = ["func"]
reason = "each domain's reset state clears the other domain's half of the APB handshake through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle", "u_cfg.ack_toggle", "u_cfg.u_regs.irq"]
reason = "request and acknowledge toggles of the APB handshake, and the interrupt level, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr"]
to = ["u_cfg.cap_write", "u_cfg.cap_wdata", "u_cfg.cap_addr"]
reason = "held in pclk registers while the request toggle is pending; clk captures them only after the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ans_err", "u_cfg.ans_rdata"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "held in clk registers until the acknowledge toggle has been synchronised into pclk, which alone enables their capture"
