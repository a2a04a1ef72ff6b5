include = ["signoff/psc_top.limits.toml", "signoff/psc_top.sources.toml"]
design = "designs/psc_top.json"
patience = 4

[vars]
beam_views = "build/beam_flow/views"
beam_results = "build/beam_flow/results/asap7/psc_beam/base"
# The flow variant signed off: eco, after the ECO rounds on the routed top
variant = "eco"

[files]
synth = "build/top_flow/results/asap7/psc_top/base/1_2_yosys.v"
odb = "build/top_flow/results/asap7/psc_top/$variant/6_final.odb"
gds = "build/top_flow/results/asap7/psc_top/$variant/6_final.gds"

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

[[macro]]
name = "psc_beam"
lef = "$beam_views/psc_beam.lef"
gds = "$beam_results/6_final.gds"
lib = { slow = "$beam_views/psc_beam_slow.lib", typical = "$beam_views/psc_beam_typical.lib", fast = "$beam_views/psc_beam_fast.lib" }

# The SRAM slot check watches the macro pins, which the main bench may not
# reach, so it runs as a bench of its own on the run with stretched slots
[[extra_bench]]
top = "psc_top_tb"
files = ["model/psc_model_pkg.sv", "tb/psc_tb_pkg.sv", "tb/psc_top_tb.sv", "tb/psc_slot_check.sv"]
plusargs = ["+test=sync +sram_slots"]
timescale = "1ps/1fs"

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
from = ["u_beam*.reg_rdata"]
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
