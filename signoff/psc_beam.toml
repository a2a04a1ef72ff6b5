include = "signoff/psc_beam.limits.toml"
design = "designs/psc_beam.json"

[files]
synth = "build/beam_flow/results/asap7/psc_beam/base/1_2_yosys.v"
odb = "build/beam_flow/results/asap7/psc_beam/base/6_final.odb"
gds = "build/beam_flow/results/asap7/psc_beam/base/6_final.gds"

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
