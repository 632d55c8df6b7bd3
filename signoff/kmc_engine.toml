include = ["signoff/kmc_engine.limits.toml", "signoff/kmc_engine_setup.toml"]
design = "design.json"

[files]
synth = "build/kmc_engine/synth.v"
def = "build/kmc_engine/final.def"
gds = "build/kmc_engine/final.gds"

# POWER WINDOW
[power]
# Power is taken over the steady part of the workload run, which the bench marks, and not over the
# table loads and the drain around it, where the engine idles.
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# GOALS
# Release 1.1 recovers power: the workload's power at most 10% below release 1.0's 40.1 mW.
[[goal]]
figure = "power_mw"
max = 36.0

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"
