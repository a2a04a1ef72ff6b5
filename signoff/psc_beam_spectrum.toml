# Release 1.2: the spectrum ECO on release 1.1's routed partition
include = ["signoff/psc_beam.limits.toml", "signoff/psc_beam.sources.toml", "signoff/psc_beam.common.toml"]
design = "designs/psc_beam_spectrum.json"

[files]
synth = "build/eco/spectrum/synth/results/asap7/psc_beam/base/1_2_yosys.v"
odb = "build/beam_flow/results/asap7/psc_beam/spectrum/6_final.odb"
gds = "build/beam_flow/results/asap7/psc_beam/spectrum/6_final.gds"
