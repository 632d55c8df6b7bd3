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
# Release 1.3 is the 1.1 GHz speed grade. The specification's limits stay at 1.0 GHz, and the clock of
# the constraints and of design.json is the shorter one.
[[goal]]
figure = "period_ns"
max = 0.909

# Release 1.1's 36 pJ a cycle at 1.1 GHz.
[[goal]]
figure = "power_mw"
max = 39.6

# Release 1.5 is the area derivative: the same engine in a die of at most 26,000 um2, so that sixteen
# engines take about 94,000 um2 less than release 1.4's.
[[goal]]
figure = "die_area_um2"
max = 26000

# SCAN
# The gates' test enable is scan_en alone, so only scan_en is held and the equivalence checks compare
# with scan_mode free.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "from release 1.2 the clock gates' test enable is scan_en alone, so scan_mode has no load; the port stays so that the pins equal release 1.2's, and the constraints set it by case analysis"
