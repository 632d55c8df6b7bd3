include = ["signoff/kmc_engine.limits.toml", "signoff/kmc_engine_setup.toml"]
design = "build/kmc_engine_eco/design.json"

# The design file of the ECO is written by make from design.json, with the RTL replaced by the patched
# copy, so both releases run the same bench.
[files]
synth = "build/kmc_engine_eco/synth.v"
def = "build/kmc_engine_eco/final.def"
gds = "build/kmc_engine_eco/final.gds"

# POWER WINDOW
[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# FROZEN MASKS
# Release 1.1's base layers are final, so the ECO may change only wires and vias. The edit's wiring
# lies on M1 to M5 and V1 to V4 (two nets). The check holds the layers listed here unchanged, so they
# are the ones that the edit leaves alone.
[frozen]
start = "build/kmc_engine/final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

# GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "power_mw"
max = 36.0

# SCAN
# The gates' test enable is scan_en alone from this release, so only scan_en is held and the
# equivalence checks compare with scan_mode free.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the capture ECO takes scan_mode off the clock gates' test enable, its only load; the port stays because the pins are frozen and the constraints set it by case analysis"
