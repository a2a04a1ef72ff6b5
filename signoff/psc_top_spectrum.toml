# Release 1.2: release 1.1's top on the spectrum ECO's partition
include = ["signoff/psc_top.limits.toml", "signoff/psc_top.sources.toml", "signoff/psc_top.common.toml"]
design = "designs/psc_top_spectrum.json"
patience = 4

[vars]
beam_views = "build/eco/spectrum/views"
beam_results = "build/beam_flow/results/asap7/psc_beam/spectrum"

[files]
synth = "build/top_flow/results/asap7/psc_top/base/1_2_yosys.v"
odb = "build/top_flow/results/asap7/psc_top/spectrum/6_final.odb"
gds = "build/top_flow/results/asap7/psc_top/spectrum/6_final.gds"

[[macro]]
name = "psc_beam"
lef = "$beam_views/psc_beam.lef"
gds = "$beam_results/6_final.gds"
lib = { slow = "$beam_views/psc_beam_slow.lib", typical = "$beam_views/psc_beam_typical.lib", fast = "$beam_views/psc_beam_fast.lib" }

# The SRAM slot check watches the macro pins, which the main bench may not
# reach, so it runs as a bench of its own on the run with stretched slots
[[extra_bench]]
top = "psc_top_tb"
files = ["build/eco/spectrum/src/model/psc_model_pkg.sv", "build/eco/spectrum/src/tb/psc_tb_pkg.sv", "build/eco/spectrum/src/tb/psc_top_tb.sv", "build/eco/spectrum/src/tb/psc_slot_check.sv"]
plusargs = ["+test=sync +sram_slots"]
timescale = "1ps/1fs"

# The top is release 1.1's database: nothing in it may change. The start is
# read from release 1.1's DEF of it, since sign-off refuses a start that is
# the final database itself.
[frozen]
start = "build/top_flow/results/asap7/psc_top/eco/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
