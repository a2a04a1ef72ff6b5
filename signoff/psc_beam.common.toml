# Modes, port budgets, allowances and crossings of psc_beam

[[mode]]
name = "func"
sdc = ["constraints/psc_beam.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/psc_beam.sdc"]
vars = { MODE = "shift" }

# Scan chains are swapped and stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis"

# Port budgets at the partition's boundary, derived in doc/plan.rst
# The lane comes straight from the die's edge with its clock, so its budgets
# count from the lane_rclk pin
[[timing.port]]
name = ["lane_word*"]
modes = ["func"]
input_ns = [0.0, 1.49]
against = "pin"

[[timing.port]]
name = ["lane_ready"]
modes = ["func"]
output_ns = [0.0, 1.49]
against = "pin"

[[timing.port]]
name = ["beam_index*", "slot_start", "asm_start", "asm_enable", "vec_data*", "vec_mark", "vec_valid", "reg_sel", "reg_write", "reg_addr*", "reg_wdata*", "coef_commit"]
modes = ["func"]
input_ns = [0.0, 0.364]
against = "mean"

[[timing.port]]
name = ["asm_data*", "asm_valid", "reg_rdata*", "reg_error", "coef_armed", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.364]
against = "mean"

[[timing.port]]
name = ["pre_sym*", "pre_valid"]
modes = ["func"]
output_ns = [0.0, 0.455]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["asm_data[25]", "asm_data[26]", "asm_data[27]", "asm_data[28]", "asm_data[29]", "asm_data[30]", "asm_data[31]"]
reason = "the assembled word's top seven bits are reserved and driven low"

[[allow]]
what = "unread_input"
names = ["lane_word[58]", "lane_word[59]", "lane_word[60]", "lane_word[61]", "lane_word[62]", "lane_word[63]"]
reason = "the lane word's top six sideband bits are reserved and not read"

[[allow]]
what = "constant_output"
names = ["reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no partition register is wider than 28 bits, so the read data's top bits are driven low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-aligned and at most 28 bits wide"

# Clock-domain crossings of the elastic buffer and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.read_gray", "u_elastic_buffer.write_gray"]
reason = "five-bit Gray pointers, each through a two-flop synchronizer; one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.core_up"]
reason = "level flag set once the core side is out of reset, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].data"]
reason = "buffer entries are written before the write pointer that covers them is synchronized, and held until the read pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "core_rst_n"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"
