# Modes, the SRAM, port budgets, allowances and crossings of psc_top

[[mode]]
name = "func"
sdc = ["constraints/psc_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/psc_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

# Scan outputs are not sampled in functional operation, and in shift every
# data port faces registers on scan_clk
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan chains are swapped and stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

[power]
mode = "func"

# Inputs that the interface fixes
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB registers are word-aligned"

# Clock-domain crossings
# The partitions' resets are synchronized inside each partition, whose own
# sign-off checks those synchronizers, so at this level they are pins of a
# hardened block.
[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
to = ["u_beam*.lane_rst_n"]
reason = "each lane reset goes straight to its partition, which synchronizes it into both of its domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_beam*.core_rst_n"]
reason = "the core reset goes straight to every partition, which synchronizes it into both of its domains"

[[crossing]]
scheme = "static"
from = ["u_beam*.reg_rdata[28]", "u_beam*.reg_rdata[29]", "u_beam*.reg_rdata[30]", "u_beam*.reg_rdata[31]"]
to = ["u_apb_bridge.resp_rdata"]
reason = "the partition drives reg_rdata[31:28] low, so those bits have no clock in its view"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_toggle", "u_apb_bridge.ack_toggle"]
reason = "request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.link_up"]
reason = "level flag set once the pclk side is out of reset, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata", "u_apb_bridge.resp_error", "u_apb_bridge.resp_rdata"]
reason = "held stable from before the toggle that qualifies them until its acknowledge has come back"
