# Release 1.2: the spectrum ECO on release 1.1's routed partition
include = ["signoff/psc_beam.limits.toml", "signoff/psc_beam.sources.toml", "signoff/psc_beam.common.toml",
           "signoff/psc_beam_spectrum.frozen.toml"]
design = "designs/psc_beam_spectrum.json"

[files]
synth = "build/eco/spectrum/synth/results/asap7/psc_beam/base/1_2_yosys.v"
odb = "build/beam_flow/results/asap7/psc_beam/spectrum/6_final.odb"
gds = "build/beam_flow/results/asap7/psc_beam/spectrum/6_final.gds"

# The ECO's own targets (doc/plan.rst, 'Release 1.2'): at most 1.5 times the
# 300 cells estimated before the first run, and no release 1.1 cell moved
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_moved"
max = 0
