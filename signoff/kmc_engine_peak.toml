include = ["signoff/kmc_engine.limits.toml", "signoff/kmc_engine_setup.toml"]
design = "design.json"

# Only the power check runs on this configuration. It gives the cells' power over the peak window of
# the workload run, four probes hitting in most cycles, which make ir-check-peak scales for the drop
# at the specified load.
[files]
synth = "build/kmc_engine/synth.v"
def = "build/kmc_engine/final.def"
gds = "build/kmc_engine/final.gds"

[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"
