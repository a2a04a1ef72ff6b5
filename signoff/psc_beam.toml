include = ["signoff/psc_beam.limits.toml", "signoff/psc_beam.sources.toml", "signoff/psc_beam.common.toml"]
design = "designs/psc_beam.json"

[files]
synth = "build/beam_flow/results/asap7/psc_beam/base/1_2_yosys.v"
odb = "build/beam_flow/results/asap7/psc_beam/base/6_final.odb"
gds = "build/beam_flow/results/asap7/psc_beam/base/6_final.gds"
