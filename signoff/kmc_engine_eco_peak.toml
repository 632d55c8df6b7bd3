include = ["signoff/kmc_engine.limits.toml", "signoff/kmc_engine_setup.toml"]
design = "build/kmc_engine_eco/design.json"

# Only the power check runs on this configuration: the ECO's cells over the peak window of its workload
# run, for make ir-check-peak on the ECO's layout.
[files]
synth = "build/kmc_engine_eco/synth_named.v"
def = "build/kmc_engine_eco/final.def"
gds = "build/kmc_engine_eco/final.gds"

[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"
